import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import floorplan as base  # noqa: E402
import floorplan_grade as grade  # noqa: E402

# MACROS
# Three bin banks stand in a column at the east edge below the keep-out, pins facing west. The
# fourth faces one of them across the pin channel, or stands in the interior at the given height.
COLUMN_BANKS = ["u_bins.u_bank[1]", "u_bins.u_bank[2]", "u_bins.u_bank[3]"]
FACING_BANK = "u_bins.u_bank[4]"
NORTH_BANK = "u_bins.u_bank[0]"
INTERIOR_MIN_Y = 14.2

# PINS
# The clock group keeps 1.x's pitch; the report and AXI4-Lite pins spread from there to the first
# macro on the south edge, and must not crowd M5 beyond this pitch.
CLOCK_GROUP_PITCH = 0.432
PIN_END_MARGIN = 1.0
MIN_SOUTH_PITCH = 0.25


def turned_core(footprint):
    """The 1.x core turned by a quarter turn. Its width is a whole number of sites already; the
    height snaps down to whole rows, since one row more puts the die over the area goal."""
    x0, y0, x1, y1 = footprint["core"]
    margin = x0
    width = base.snap(y1 - y0, base.SITE_W, math.floor)
    height = base.snap(x1 - x0, base.ROW_H, math.floor)
    core = [margin, margin, base.snap_dbu(margin + width), base.snap_dbu(margin + height)]
    die = [0.0, 0.0, base.snap_dbu(width + 2 * margin), base.snap_dbu(height + 2 * margin)]
    return die, core


def find_macro(macro_cells, prefix):
    found = [(m, n) for m, n in macro_cells if n.startswith(prefix)]
    if len(found) != 1:
        raise SystemExit("floorplan: %d macros match %s" % (len(found), prefix))
    return found[0]


def entry(prefix, master, name, x, y, orient, core):
    return {"pattern": prefix, "name": name, "master": master,
            "x": base.snap_dbu(core[0] + base.snap(x - core[0], base.SITE_W, math.floor)),
            "y": base.snap_dbu(core[1] + base.snap(y - core[1], base.ROW_H, math.ceil)),
            "orient": orient, "pins": "east" if orient == "MY" else "west"}


def check_channel(first, second, sizes):
    """Side by side, a macro whose pins face its neighbour needs the pin channel between them."""
    left = base.box_of(first, sizes, 0.0)
    right = base.box_of(second, sizes, 0.0)
    if left[0] >= right[0] or left[1] >= right[3] or right[1] >= left[3]:
        return
    gap = right[0] - left[2]
    facing = first["pins"] == "east" or second["pins"] == "west"
    needed = base.PIN_CHANNEL if facing else base.BACK_GAP
    if gap < needed - 1e-6:
        raise SystemExit("floorplan: %s and %s stand %.2f um apart, %s %.2f um"
                         % (first["pattern"], second["pattern"], gap,
                            "and pins face across, which needs" if facing else "back to back, which needs", needed))


def place_macros(core, keepout, macro_cells, sizes, fourth):
    x0, y0, x1, y1 = core
    placed = []

    # NORTH EDGE
    # The ramp pair face to face at the west corner, then one bin bank back to back with it, its
    # pins facing east toward the bin logic.
    ramp_even = find_macro(macro_cells, "u_ramp.u_even")
    ramp_odd = find_macro(macro_cells, "u_ramp.u_odd")
    north_bank = find_macro(macro_cells, NORTH_BANK)
    width, height = sizes[ramp_even[0]]
    top = y0 + base.snap(y1 - height - y0, base.ROW_H, math.floor)
    cursor = x0
    for prefix, (master, name), orient, gap in (
            ("u_ramp.u_even", ramp_even, "MY", base.PIN_CHANNEL),
            ("u_ramp.u_odd", ramp_odd, "R0", base.BACK_GAP),
            (NORTH_BANK, north_bank, "MY", 0.0)):
        x = base.snap_dbu(x0 + base.snap(cursor - x0, base.SITE_W, math.ceil))
        placed.append({"pattern": prefix, "name": name, "master": master, "x": x, "y": base.snap_dbu(top),
                       "orient": orient, "pins": "east" if orient == "MY" else "west"})
        cursor = x + sizes[master][0] + gap
    if cursor + base.HALO > keepout[0]:
        raise SystemExit("floorplan: the north edge is full at %s" % NORTH_BANK)

    # EAST COLUMN
    # From the core's south edge up, with a halo's width on both sides of each gap.
    column_x = x1 - sizes[find_macro(macro_cells, COLUMN_BANKS[0])[0]][0]
    y = y0
    column = []
    for prefix in COLUMN_BANKS:
        master, name = find_macro(macro_cells, prefix)
        macro = entry(prefix, master, name, column_x, y, "R0", core)
        column.append(macro)
        y = macro["y"] + sizes[master][1] + 2 * base.HALO
    if column[-1]["y"] + sizes[column[-1]["master"]][1] + base.HALO > keepout[1]:
        raise SystemExit("floorplan: the east column reaches the keep-out")
    placed += column

    # FOURTH BANK
    master, name = find_macro(macro_cells, FACING_BANK)
    width, height = sizes[master]
    facing_x = column[0]["x"] - base.PIN_CHANNEL - width
    if fourth == "interior":
        y = y0 + INTERIOR_MIN_Y
    else:
        y = column[{"bottom": 0, "middle": 1, "top": 2}[fourth]]["y"]
    placed.append(entry(FACING_BANK, master, name, facing_x, y, "MY", core))

    # HISTORY MACRO
    # At the centre, pins west toward the correlation bank.
    master, name = find_macro(macro_cells, "u_rsum.u_hist")
    width, height = sizes[master]
    placed.append(entry("u_rsum.u_hist", master, name, (x0 + x1) / 2 - width / 2, (y0 + y1) / 2 - height / 2,
                        "R0", core))

    unplaced = sorted({n for _, n in macro_cells} - {m["name"] for m in placed})
    if unplaced:
        raise SystemExit("floorplan: no site for %s" % " ".join(unplaced))
    for index, first in enumerate(placed):
        for second in placed[index + 1:]:
            if base.overlap(base.box_of(first, sizes, base.HALO), base.box_of(second, sizes, 0.0)):
                raise SystemExit("floorplan: %s and %s overlap" % (first["pattern"], second["pattern"]))
    for first in placed:
        for second in placed:
            check_channel(first, second, sizes)
    for macro in placed:
        if base.overlap(base.box_of(macro, sizes, base.HALO), keepout) or \
                not base.inside(base.box_of(macro, sizes, 0.0), core):
            raise SystemExit("floorplan: %s leaves the core or enters the keep-out" % macro["pattern"])
    return placed


def place_pins(footprint, die, core, macros, sizes):
    """The footprint's pins in their order along each edge, spaced again for the new outline."""
    width, height = die[2], die[3]
    west = sorted((p for p in footprint["pins"] if p["edge"] == "west"), key=lambda p: p["y"])
    south = sorted((p for p in footprint["pins"] if p["edge"] == "south"), key=lambda p: p["x"])
    other = [p["name"] for p in footprint["pins"] if p["edge"] not in ("west", "south")]
    if other:
        raise SystemExit("floorplan: footprint pins on another edge: %s" % " ".join(other[:8]))

    # WEST EDGE
    # Sample-pair stream on the south half, PRB stream above it up to the ramp pair.
    ramp_bottom = min(m["y"] for m in macros if m["pattern"].startswith("u_ramp")) - base.HALO
    smp = [p["name"] for p in west if p["name"].startswith("s_smp_")]
    prb = [p["name"] for p in west if p["name"].startswith("s_prb_")]
    if smp + prb != [p["name"] for p in west]:
        raise SystemExit("floorplan: the west edge does not hold the sample pins below the PRB pins")
    sites = [(n, "west", y) for n, y in base.spread(smp, core[1] + 1.0, height / 2 - 1.0)]
    sites += [(n, "west", y) for n, y in base.spread(prb, height / 2 + 1.0, ramp_bottom)]

    # SOUTH EDGE
    # The pins up to the clock and the scan and clock pins after it at 1.x's pitch from the west
    # end, then the rest spread up to the first macro that stands on the south edge.
    names = [p["name"] for p in south]
    clock = names.index("clk")
    group_end = clock + 1
    while group_end < len(names) and re.match(r"(axil_clk|scan_out)", names[group_end]):
        group_end += 1
    start = core[0] + 1.0
    for index, name in enumerate(names[:group_end]):
        sites.append((name, "south", start + CLOCK_GROUP_PITCH * index))
    reach = base.HALO + base.PIN_CHANNEL
    south_macros = [base.box_of(m, sizes, base.HALO) for m in macros
                    if base.box_of(m, sizes, base.HALO)[1] <= core[1] + reach]
    end = min([box[0] for box in south_macros] + [core[2] + base.HALO]) - PIN_END_MARGIN
    rest_start = start + CLOCK_GROUP_PITCH * (group_end + 1)
    rest = names[group_end:]
    pitch = (end - rest_start) / len(rest)
    if pitch < MIN_SOUTH_PITCH:
        raise SystemExit("floorplan: %d south-edge pins between %.2f and %.2f um need a pitch of %.3f um, "
                         "below %.2f um" % (len(rest), rest_start, end, pitch, MIN_SOUTH_PITCH))
    sites += [(n, "south", x) for n, x in base.spread(rest, rest_start, end)]

    pins = []
    for name, edge, along in sites:
        if edge == "west":
            pins.append({"name": name, "edge": edge, "layer": "M4", "x": 0.0, "y": base.snap_dbu(along)})
        else:
            pins.append({"name": name, "edge": edge, "layer": "M5", "x": base.snap_dbu(along), "y": 0.0})
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--footprint", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rim")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--fourth-bank", choices=["bottom", "middle", "top", "interior"], default="middle")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    footprint = json.loads(Path(args.footprint).read_text())
    sizes = base.lef_sizes(args.lef)
    ports, cells = base.netlist_cells(args.netlist, args.top)
    std_area, scan_area, macro_cells, flops = grade.netlist_areas(cells, sizes)
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, _ in macro_cells)
    grade.check_ports(ports, footprint["pins"])

    # OUTLINE
    die, core = turned_core(footprint)
    keepout = [base.snap_dbu(die[2] - base.KEEPOUT), base.snap_dbu(die[3] - base.KEEPOUT), die[2], die[3]]

    macros = place_macros(core, keepout, macro_cells, sizes, args.fourth_bank)
    pins = place_pins(footprint, die, core, macros, sizes)
    grade.check_ports(ports, pins)
    grade.check_pin_access(macros, pins, core, sizes)

    # POWER
    offset = base.m9_offset(die, core)
    straps, sources = base.power_sources(die, core, offset)

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    plan = {
        "footprint": args.footprint,
        "utilization": round((scan_area + macro_area) / core_area, 4),
        "std_area_synth": round(std_area, 3),
        "std_area_scan": round(scan_area, 3),
        "macro_area": round(macro_area, 3),
        "flops": flops,
        "cells": len(cells),
        "die": die,
        "core": core,
        "keepout": keepout,
        "keepout_layers": footprint["keepout_layers"],
        "signal_layers": footprint["signal_layers"],
        "halo": base.HALO,
        "pin_channel": base.PIN_CHANNEL,
        "macros": macros,
        "pins": pins,
        "m9_offset": offset,
        "m9_straps": straps,
        "power_sources": sources,
    }
    grade.write_plan(plan, Path(args.out))
    south = [p["x"] for p in pins if p["edge"] == "south"]
    clock_x = [p["x"] for p in pins if p["name"] == "clk"][0]
    print("floorplan: die %.3f x %.3f um (%.1f um2), core %.3f x %.3f um, std cells %.1f um2 (scan %.1f), "
          "macros %.1f um2, %d flops, %.1f%% of the core, clk at %.2f um, south pins %.2f to %.2f um"
          % (die[2], die[3], die[2] * die[3], core[2] - core[0], core[3] - core[1], std_area, scan_area,
             macro_area, flops, 100 * plan["utilization"], clock_x, min(south), max(south)))


if __name__ == "__main__":
    main()
