import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan as base  # noqa: E402
import floorplan_1rw as derivative  # noqa: E402
import floorplan_grade as grade  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args, _ = parser.parse_known_args()

    # MACRO SITES
    # The 1.125 GHz footprint and macro sites, as the spare base takes them.
    grade.main()

    # SLIVERS
    # Rows between a memory's back and the keep-out that no spare group fits are blocked, as in the
    # derivative with single-port memories.
    out = Path(args.out)
    plan = json.loads((out / "plan.json").read_text())
    sizes = base.lef_sizes(args.lef)
    blocked = derivative.slivers(plan["macros"], sizes, plan["core"], plan["keepout"])
    plan["blockages"] = blocked
    (out / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")
    with open(out / "plan.tcl", "a") as tcl:
        tcl.write("set plan_blockages {\n%s}\n" % "".join("  {%s}\n" % " ".join(map(str, b["box"])) for b in blocked))
    for sliver in blocked:
        box = sliver["box"]
        print("floorplan: sliver beside %s blocked, %.3f %.3f %.3f %.3f (%.2f x %.2f um)"
              % (sliver["beside"], *box, box[2] - box[0], box[3] - box[1]))


if __name__ == "__main__":
    main()
