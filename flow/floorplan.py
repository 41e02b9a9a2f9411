import argparse
import json
import math
import re
from pathlib import Path

# GRID
SITE_W = 0.054
ROW_H = 0.270
DBU = 1000

# TARGETS
UTILIZATION = 0.54
ASPECT = 1.5
CORE_MARGIN = 2.16
KEEPOUT = 25.0

# MACROS
HALO = 2.0
HOLD_ROOM = 2.0
PIN_CHANNEL = 2 * (HALO + HOLD_ROOM)
BACK_GAP = 2 * HALO

# POWER
BUMP_PITCH = 40.0
BUMP_PAD = 16.0
M9_WIDTH = 1.6
M9_PITCH = 10.0
M9_SPACING = 3.4


def snap(value, grid, how=round):
    return how(value / grid - 1e-9 if how is math.ceil else value / grid) * grid


def snap_dbu(value):
    return round(value * DBU) / DBU


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def netlist_cells(path, top):
    text = Path(path).read_text()
    start = re.search(r"^module %s\b" % re.escape(top), text, re.M)
    body = text[start.start():text.index("endmodule", start.start())]
    header = body[:body.index(");")]
    ports = []
    for direction, width, names in re.findall(r"\b(input|output)\s+(?:wire\s+)?(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in re.split(r"\s*,\s*", names.strip()):
            if name not in header:
                continue
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports.append((direction, "%s[%d]" % (name, bit)))
            else:
                ports.append((direction, name))
    cells = []
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\(", body, re.M):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        cells.append((master, name.lstrip("\\")))
    return ports, cells


def scan_master(master):
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
    if not match:
        return None
    return "SDFHx%s_ASAP7_75t_%s" % match.groups()


def place_macros(core, keepout, macro_cells, sizes):
    """North row west of the keep-out in face-to-face pairs, then the history macro at the centre."""
    x0, y0, x1, y1 = core

    def find(prefix):
        found = [(m, n) for m, n in macro_cells if n.startswith(prefix)]
        if len(found) != 1:
            raise SystemExit("floorplan: %d macros match %s" % (len(found), prefix))
        return found[0]

    row_order = [("u_ramp.u_even", "u_ramp.u_odd")]
    row_order += [("u_bins.u_bank[%d]" % a, "u_bins.u_bank[%d]" % (a + 1)) for a in (0, 2)]
    placed = []
    cursor = x0
    spill = []
    for left, right in row_order:
        left_master, left_name = find(left)
        right_master, right_name = find(right)
        width_l, height_l = sizes[left_master]
        width_r, height_r = sizes[right_master]
        right_x = cursor + width_l + PIN_CHANNEL
        if right_x + width_r + HALO > keepout[0]:
            spill += [(left, left_master, left_name), (right, right_master, right_name)]
            continue
        for prefix, master, name, x, orient, height in (
                (left, left_master, left_name, cursor, "MY", height_l),
                (right, right_master, right_name, right_x, "R0", height_r)):
            y = y0 + snap(y1 - height - y0, ROW_H, math.floor)
            placed.append({"pattern": prefix, "name": name, "master": master,
                           "x": snap_dbu(x0 + snap(x - x0, SITE_W, math.ceil)), "y": snap_dbu(y),
                           "orient": orient, "pins": "east" if orient == "MY" else "west"})
        cursor = right_x + width_r + BACK_GAP

    # Fifth bin bank: at the end of the row if it fits, else below the keep-out, pins to the west.
    master, name = find("u_bins.u_bank[4]")
    width, height = sizes[master]
    if cursor + PIN_CHANNEL / 2 + width + HALO <= keepout[0]:
        x = cursor + PIN_CHANNEL / 2
        y = y0 + snap(y1 - height - y0, ROW_H, math.floor)
    else:
        x = x1 - width
        y = y0 + snap(keepout[1] - HALO - height - y0, ROW_H, math.floor)
    placed.append({"pattern": "u_bins.u_bank[4]", "name": name, "master": master,
                   "x": snap_dbu(x0 + snap(x - x0, SITE_W, math.floor)), "y": snap_dbu(y),
                   "orient": "R0", "pins": "west"})
    if spill:
        raise SystemExit("floorplan: the north row is full at %s; the outline is too narrow" % spill[0][0])

    # History macro: at the centre, pins west toward the correlation bank, and a pin channel clear
    # of the row above.
    master, name = find("u_rsum.u_hist")
    width, height = sizes[master]
    x = (x0 + x1) / 2 - width / 2
    row_bottom = min(m["y"] for m in placed if m["x"] < x + width + PIN_CHANNEL and m["x"] + sizes[m["master"]][0] > x - PIN_CHANNEL)
    y = min((y0 + y1) / 2 - height / 2, row_bottom - PIN_CHANNEL - height)
    placed.append({"pattern": "u_rsum.u_hist", "name": name, "master": master,
                   "x": snap_dbu(x0 + snap(x - x0, SITE_W)), "y": snap_dbu(y0 + snap(y - y0, ROW_H)),
                   "orient": "R0", "pins": "west"})
    for index, first in enumerate(placed):
        for second in placed[index + 1:]:
            if overlap(box_of(first, sizes, HALO), box_of(second, sizes, 0.0)):
                raise SystemExit("floorplan: %s and %s overlap" % (first["pattern"], second["pattern"]))
    for macro in placed:
        if overlap(box_of(macro, sizes, HALO), keepout) or not inside(box_of(macro, sizes, 0.0), core):
            raise SystemExit("floorplan: %s leaves the core or enters the keep-out" % macro["pattern"])
    return placed


def box_of(macro, sizes, halo):
    width, height = sizes[macro["master"]]
    return [macro["x"] - halo, macro["y"] - halo, macro["x"] + width + halo, macro["y"] + height + halo]


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def inside(box, outer):
    return box[0] >= outer[0] - 1e-6 and box[1] >= outer[1] - 1e-6 and box[2] <= outer[2] + 1e-6 and box[3] <= outer[3] + 1e-6


def spread(names, start, end):
    step = (end - start) / len(names)
    return [(name, start + step * (index + 0.5)) for index, name in enumerate(names)]


def bit_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def place_pins(ports, die, core, macros):
    """Pin sites on the die edge: both streams on the west edge, the rest on the south edge."""
    width, height = die[2], die[3]
    names = [name for _, name in ports]

    def group(*patterns):
        chosen = [n for n in names if any(re.fullmatch(p, bit_key(n)[0]) for p in patterns)]
        return sorted(chosen, key=bit_key)

    smp_control = group(r"s_smp_tuser", r"s_smp_tlast", r"s_smp_tvalid", r"s_smp_tready")
    smp_data = group(r"s_smp_tdata")
    prb_control = group(r"s_prb_tuser", r"s_prb_tlast", r"s_prb_tvalid", r"s_prb_tready")
    prb_data = group(r"s_prb_tdata")
    report = group(r"m_rpt_tdata", r"m_rpt_tlast", r"m_rpt_tvalid", r"m_rpt_tready", r"irq")
    axil = group(r"s_axil_\w+")
    west_of_clock = group(r"scan_in") + group(r"scan_en") + group(r"rst_n")
    east_of_clock = group(r"axil_clk") + group(r"scan_out")
    clock = group(r"clk")

    ramp_bottom = min(m["y"] for m in macros if m["pattern"].startswith("u_ramp")) - HALO
    sites = []
    # West edge, south half: lanes from south to north, stream control at the middle.
    sites += [(n, "west", y) for n, y in spread(smp_data + smp_control, core[1] + 1.0, height / 2 - 1.0)]
    # West edge, north half: stream control at the middle, data below the ramp pair.
    sites += [(n, "west", y) for n, y in spread(prb_control + prb_data, height / 2 + 1.0, ramp_bottom)]
    # South edge: clock at the middle, report and AXI4-Lite to the east.
    middle = width / 2
    pitch = 0.432
    sites.append((clock[0], "south", middle))
    for index, name in enumerate(reversed(west_of_clock)):
        sites.append((name, "south", middle - pitch * (index + 1)))
    for index, name in enumerate(east_of_clock):
        sites.append((name, "south", middle + pitch * (index + 1)))
    east_start = middle + pitch * (len(east_of_clock) + 2)
    east_end = core[2] - 1.0
    share = len(report) / (len(report) + len(axil))
    split = east_start + (east_end - east_start) * share
    sites += [(n, "south", x) for n, x in spread(report, east_start, split)]
    sites += [(n, "south", x) for n, x in spread(axil, split, east_end)]

    missing = sorted(set(names) - {n for n, _, _ in sites})
    if missing:
        raise SystemExit("floorplan: ports without a pin site: %s" % " ".join(missing[:8]))
    pins = []
    for name, edge, along in sites:
        if edge == "west":
            pins.append({"name": name, "edge": edge, "layer": "M4", "x": 0.0, "y": snap_dbu(along)})
        else:
            pins.append({"name": name, "edge": edge, "layer": "M5", "x": snap_dbu(along), "y": 0.0})
    return pins


def m9_offset(die, core):
    """Offset of the first M9 strap (VSS) from the core edge. Each bump centre falls midway between a
    VSS and a VDD strap, so a pad crosses two straps of its own net whichever net it carries."""
    margin_x = (die[2] - (max(1, int(die[2] // BUMP_PITCH)) - 1) * BUMP_PITCH) / 2
    offset = (margin_x + M9_PITCH / 4 - core[0]) % M9_PITCH
    if offset < M9_WIDTH:
        offset += M9_PITCH
    return round(offset, 3)


def power_sources(die, core, offset):
    """Bump pads on a checkerboard, each fed at the points where its net's M9 straps cross it."""
    width, height = die[2], die[3]
    # pdngen starts each pair with VSS, and its offset is to the centre of the first strap.
    straps = {"VDD": [], "VSS": []}
    x = core[0] + offset
    while x + M9_WIDTH / 2 <= core[2]:
        straps["VSS"].append(round(x, 3))
        if x + M9_SPACING + M9_WIDTH * 1.5 <= core[2]:
            straps["VDD"].append(round(x + M9_SPACING + M9_WIDTH, 3))
        x += M9_PITCH
    sources = {"VDD": [], "VSS": []}
    columns = max(1, int(width // BUMP_PITCH))
    rows = max(1, int(height // BUMP_PITCH))
    margin_x = (width - (columns - 1) * BUMP_PITCH) / 2
    margin_y = (height - (rows - 1) * BUMP_PITCH) / 2
    for column in range(columns):
        for row in range(rows):
            net = "VDD" if (column + row) % 2 == 0 else "VSS"
            centre_x = margin_x + column * BUMP_PITCH
            centre_y = min(max(margin_y + row * BUMP_PITCH, core[1] + BUMP_PAD / 2), core[3] - BUMP_PAD / 2)
            for strap in straps[net]:
                if abs(strap - centre_x) <= BUMP_PAD / 2:
                    for shift in (-BUMP_PAD / 3, 0.0, BUMP_PAD / 3):
                        sources[net].append(["M9", round(strap, 3), round(centre_y + shift, 3)])
    return straps, sources


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rim")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    ports, cells = netlist_cells(args.netlist, args.top)

    std_area = 0.0
    scan_area = 0.0
    macro_cells = []
    flops = 0
    for master, name in cells:
        if master not in sizes:
            raise SystemExit("floorplan: no LEF size for %s" % master)
        width, height = sizes[master]
        if height > 10 * ROW_H:
            macro_cells.append((master, name))
            continue
        std_area += width * height
        swapped = scan_master(master)
        if swapped:
            flops += 1
            width, height = sizes[swapped]
        scan_area += width * height
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, _ in macro_cells)

    # OUTLINE
    # The die is 3:2 and the core lies a margin inside it:
    # (ASPECT h - 2 m)(h - 2 m) = core area, solved for the die height h.
    core_area = (scan_area + macro_area) / UTILIZATION
    margin = CORE_MARGIN
    die_height = (2 * margin * (ASPECT + 1) + math.sqrt((2 * margin * (ASPECT + 1)) ** 2
                  - 4 * ASPECT * (4 * margin ** 2 - core_area))) / (2 * ASPECT)
    core_h = snap(die_height - 2 * margin, ROW_H)
    core_w = snap(core_area / core_h, SITE_W, math.ceil)
    die_w = snap_dbu(core_w + 2 * CORE_MARGIN)
    die_h = snap_dbu(core_h + 2 * CORE_MARGIN)
    core = [CORE_MARGIN, CORE_MARGIN, snap_dbu(CORE_MARGIN + core_w), snap_dbu(CORE_MARGIN + core_h)]
    die = [0.0, 0.0, die_w, die_h]
    keepout = [snap_dbu(die_w - KEEPOUT), snap_dbu(die_h - KEEPOUT), die_w, die_h]

    macros = place_macros(core, keepout, macro_cells, sizes)
    pins = place_pins(ports, die, core, macros)
    offset = m9_offset(die, core)
    straps, sources = power_sources(die, core, offset)

    plan = {
        "utilization": UTILIZATION,
        "std_area_synth": round(std_area, 3),
        "std_area_scan": round(scan_area, 3),
        "macro_area": round(macro_area, 3),
        "flops": flops,
        "cells": len(cells),
        "die": die,
        "core": core,
        "keepout": keepout,
        "keepout_layers": ["M1", "M2", "M3", "M4"],
        "signal_layers": ["M2", "M7"],
        "halo": HALO,
        "pin_channel": PIN_CHANNEL,
        "macros": macros,
        "pins": pins,
        "m9_offset": offset,
        "m9_straps": straps,
        "power_sources": sources,
    }
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "plan.json").write_text(json.dumps(plan, indent=1) + "\n")

    lines = ["set plan_die {%s}" % " ".join(map(str, die)),
             "set plan_core {%s}" % " ".join(map(str, core)),
             "set plan_keepout {%s}" % " ".join(map(str, keepout)),
             "set plan_halo %s" % HALO,
             "set plan_m9 {%s %s %s %s}" % (M9_WIDTH, M9_SPACING, M9_PITCH, offset),
             "set plan_macros {"]
    for macro in macros:
        lines.append("  {%s %s %s %s %s}" % (macro["pattern"], macro["master"], macro["x"], macro["y"], macro["orient"]))
    lines.append("}")
    lines.append("set plan_pins {")
    for pin in pins:
        lines.append("  {%s %s %s %s}" % (pin["name"], pin["layer"], pin["x"], pin["y"]))
    lines.append("}")
    (out / "plan.tcl").write_text("\n".join(lines) + "\n")

    (out / "plan.mk").write_text(
        "export DIE_AREA = %s\nexport CORE_AREA = %s\n" % (" ".join(map(str, die)), " ".join(map(str, core))))
    print("floorplan: core %.2f x %.2f um, die %.2f x %.2f um, std cells %.1f um2 (scan %.1f), macros %.1f um2, %d flops"
          % (core_w, core_h, die_w, die_h, std_area, scan_area, macro_area, flops))


if __name__ == "__main__":
    main()
