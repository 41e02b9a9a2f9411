import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan as base  # noqa: E402

# Items that come from the footprint unchanged.
FOOTPRINT_KEYS = ["die", "core", "keepout", "keepout_layers", "signal_layers", "pins", "m9_offset",
                  "m9_straps", "power_sources"]


def netlist_areas(cells, sizes):
    std_area = 0.0
    scan_area = 0.0
    macro_cells = []
    flops = 0
    for master, name in cells:
        if master not in sizes:
            raise SystemExit("floorplan: no LEF size for %s" % master)
        width, height = sizes[master]
        if height > 10 * base.ROW_H:
            macro_cells.append((master, name))
            continue
        std_area += width * height
        swapped = base.scan_master(master)
        if swapped:
            flops += 1
            width, height = sizes[swapped]
        scan_area += width * height
    return std_area, scan_area, macro_cells, flops


def check_ports(ports, pins):
    """The grade's netlist has exactly the footprint's ports."""
    netlist_names = {name for _, name in ports}
    pin_names = [pin["name"] for pin in pins]
    if len(pin_names) != len(set(pin_names)):
        raise SystemExit("floorplan: the footprint names a pin twice")
    missing = sorted(netlist_names - set(pin_names))
    extra = sorted(set(pin_names) - netlist_names)
    if missing or extra:
        raise SystemExit("floorplan: ports differ from the footprint: without a site %s; sites without a port %s"
                         % (" ".join(missing[:8]) or "none", " ".join(extra[:8]) or "none"))


def check_pin_access(macros, pins, core, sizes):
    """No macro, with its pin channel, stands between a pin site and the core on its edge."""
    reach = base.HALO + base.PIN_CHANNEL
    for macro in macros:
        box = base.box_of(macro, sizes, base.HALO)
        for pin in pins:
            if pin["edge"] == "west" and box[0] <= core[0] + reach and box[1] <= pin["y"] <= box[3]:
                raise SystemExit("floorplan: %s stands in front of pin %s" % (macro["pattern"], pin["name"]))
            if pin["edge"] == "south" and box[1] <= core[1] + reach and box[0] <= pin["x"] <= box[2]:
                raise SystemExit("floorplan: %s stands in front of pin %s" % (macro["pattern"], pin["name"]))


def write_plan(plan, out):
    out.mkdir(parents=True, exist_ok=True)
    (out / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")
    width, spacing, pitch = base.M9_WIDTH, base.M9_SPACING, base.M9_PITCH
    lines = ["set plan_die {%s}" % " ".join(map(str, plan["die"])),
             "set plan_core {%s}" % " ".join(map(str, plan["core"])),
             "set plan_keepout {%s}" % " ".join(map(str, plan["keepout"])),
             "set plan_halo %s" % plan["halo"],
             "set plan_m9 {%s %s %s %s}" % (width, spacing, pitch, plan["m9_offset"]),
             "set plan_macros {"]
    for macro in plan["macros"]:
        lines.append("  {%s %s %s %s %s}" % (macro["pattern"], macro["master"], macro["x"], macro["y"], macro["orient"]))
    lines.append("}")
    lines.append("set plan_pins {")
    for pin in plan["pins"]:
        lines.append("  {%s %s %s %s}" % (pin["name"], pin["layer"], pin["x"], pin["y"]))
    lines.append("}")
    (out / "plan.tcl").write_text("\n".join(lines) + "\n")
    (out / "plan.mk").write_text("export DIE_AREA = %s\nexport CORE_AREA = %s\n"
                                 % (" ".join(map(str, plan["die"])), " ".join(map(str, plan["core"]))))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--footprint", required=True, help="the 1.125 GHz floorplan's plan.json")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rim")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    footprint = json.loads(Path(args.footprint).read_text())
    missing = [key for key in FOOTPRINT_KEYS if key not in footprint]
    if missing:
        raise SystemExit("floorplan: the footprint lacks %s" % " ".join(missing))
    sizes = base.lef_sizes(args.lef)
    ports, cells = base.netlist_cells(args.netlist, args.top)
    std_area, scan_area, macro_cells, flops = netlist_areas(cells, sizes)
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, _ in macro_cells)

    core = footprint["core"]
    check_ports(ports, footprint["pins"])
    macros = base.place_macros(core, footprint["keepout"], macro_cells, sizes)
    check_pin_access(macros, footprint["pins"], core, sizes)

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    plan = {key: footprint[key] for key in FOOTPRINT_KEYS}
    plan.update({
        "footprint": args.footprint,
        "utilization": round((scan_area + macro_area) / core_area, 4),
        "std_area_synth": round(std_area, 3),
        "std_area_scan": round(scan_area, 3),
        "macro_area": round(macro_area, 3),
        "flops": flops,
        "cells": len(cells),
        "halo": base.HALO,
        "pin_channel": base.PIN_CHANNEL,
        "macros": macros,
    })
    write_plan(plan, Path(args.out))
    die = plan["die"]
    print("floorplan: footprint %s, die %.3f x %.3f um, std cells %.1f um2 (scan %.1f), macros %.1f um2, "
          "%d flops, %.1f%% of the core"
          % (args.footprint, die[2], die[3], std_area, scan_area, macro_area, flops, 100 * plan["utilization"]))


if __name__ == "__main__":
    main()
