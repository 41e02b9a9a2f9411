import argparse
import re
import sys
from pathlib import Path

# OpenSTA turns off an arc without a condition when another arc between the same pins has a
# condition that the constants make true. The kit's clock gates give the falling GCLK arc the
# condition below and the rising arc none, so with the test enable held at 1 (scan shift) the
# rising clock stops at every gate. A run-time copy without that condition keeps both edges.
CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def strip(text, path):
    gates = 0
    removed = 0
    groups = []
    gate = False
    kept = []
    for line in text.split("\n"):
        stripped = line.strip()
        opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
        unnamed = line.count("{")
        if opened:
            groups.append((opened.group(1), opened.group(2).strip().strip('"')))
            unnamed -= 1
            if opened.group(1) == "cell":
                gate = False
        groups.extend([("", "")] * unnamed)
        if stripped.startswith("clock_gating_integrated_cell"):
            gate = True
            gates += 1
        names = [name for name, _ in groups]
        in_arc = names[-2:] == ["pin", "timing"] and groups[-2][1] == "GCLK"
        if gate and in_arc and stripped == CONDITION:
            removed += 1
            continue
        del groups[len(groups) - line.count("}"):]
        kept.append(line)
    if not gates or removed != gates:
        sys.exit("icg views: %s has %d clock gates and %d conditions to remove" % (path, gates, removed))
    return "\n".join(kept), gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("libraries", nargs="+", type=Path)
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for path in args.libraries:
        text, gates = strip(path.read_text(), path)
        target = args.out / path.name
        target.with_suffix(".new").write_text(text)
        target.with_suffix(".new").rename(target)
        print("icg views: %s, %d clock gates without the condition" % (path.name, gates))


if __name__ == "__main__":
    main()
