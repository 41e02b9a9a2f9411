import argparse
import collections
import re
import sys
from pathlib import Path

UNITS = ["u_reset", "u_seq", "u_corr", "u_rsum", "u_bins", "u_ramp", "u_peak", "u_ctrl", "u_axil"]


def unit_of(name):
    name = name.lstrip("\\")
    head = re.split(r"[./]", name, maxsplit=1)[0]
    if head in UNITS:
        return head
    if re.match(r"_\d+_", head):
        return "top"
    return "layout"


def cell_kind(master):
    if master.startswith(("fakeram", "fakeregfile")):
        return "macro"
    if re.match(r"(SDFH|DFFHQN|DFFHQ|DFFL|DHL|DLL)", master):
        return "register"
    if master.startswith("ICG"):
        return "clock gate"
    if re.match(r"(BUF|INV|HB)", master):
        return "buffer"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    return "logic"


def count_cells(netlist):
    text = Path(netlist).read_text()
    counts = collections.defaultdict(collections.Counter)
    for master, name in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|\w+)\s*\(", text, re.M):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        counts[unit_of(name)][cell_kind(master)] += 1
    kinds = ["logic", "buffer", "register", "clock gate", "macro"]
    print("%-8s %8s %8s %8s %8s %8s %8s" % ("unit", "cells", *kinds))
    total = collections.Counter()
    for unit in UNITS + ["top"]:
        if unit not in counts:
            continue
        row = counts[unit]
        total.update(row)
        print("%-8s %8d %8d %8d %8d %8d %8d" % (unit, sum(row[k] for k in kinds), *(row[k] for k in kinds)))
    print("%-8s %8d %8d %8d %8d %8d %8d" % ("total", sum(total[k] for k in kinds), *(total[k] for k in kinds)))


def register_group(pin):
    """u_peak.product_best[61]$_DFF_P_/D -> u_peak.product_best"""
    name = re.sub(r"\$_\w+$", "", pin.split("/")[0] if "/" in pin else pin)
    name = name.replace("\\", "")
    return re.sub(r"\[\d+\]", "", name)


def parse_paths(report):
    text = Path(report).read_text()
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        group = re.search(r"Path Group: (\S+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block)
        if not slack:
            continue
        steps = re.findall(r"^\s*(?:(\d+)\s+)?(?:[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+) \((\S+)\)",
                           block.split("data arrival time")[0], re.M)
        cells = [(pin, cell, float(delay), int(fanout) if fanout else 0) for fanout, delay, _, pin, cell in steps]
        paths.append({"start": start, "end": end, "group": group, "slack": float(slack.group(1)), "cells": cells})
    return paths


def triage_paths(report, limit, count):
    paths = [p for p in parse_paths(report) if p["slack"] < limit]
    paths.sort(key=lambda p: p["slack"])
    stages = collections.OrderedDict()
    for path in paths:
        key = (unit_of(path["end"]), register_group(path["start"]), register_group(path["end"]))
        entry = stages.setdefault(key, {"count": 0, "worst": path["slack"], "path": path})
        entry["count"] += 1
    print("%d paths under %.1f ps in %s" % (len(paths), limit, report))
    print("%-7s %8s %6s  %s" % ("unit", "worst", "ends", "stage (start -> end)"))
    for (unit, start, end), entry in stages.items():
        print("%-7s %8.1f %6d  %s -> %s" % (unit, entry["worst"], entry["count"], start, end))
    for (unit, start, end), entry in list(stages.items())[:count]:
        path = entry["path"]
        cells = path["cells"]
        logic = [c for c in cells if not re.match(r"(BUF|HB)", c[1])]
        worst_cell = max(cells, key=lambda c: c[2]) if cells else ("-", "-", 0.0, 0)
        print()
        print("%s -> %s  slack %.1f ps, %d cells (%d buffers), largest fanout %d, slowest %s %s %.1f ps"
              % (path["start"], path["end"], path["slack"], len(cells), len(cells) - len(logic),
                 max((c[3] for c in cells), default=0), worst_cell[0], worst_cell[1], worst_cell[2]))
        print("  units on the path: %s" % " ".join(dict.fromkeys(unit_of(c[0]) for c in cells)))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells", help="cells of a netlist by unit")
    cells.add_argument("netlist")
    paths = commands.add_parser("paths", help="worst paths of a report_checks file by unit and stage")
    paths.add_argument("report")
    paths.add_argument("--limit", type=float, default=1e9, help="slack in ps under which paths count")
    paths.add_argument("--top", type=int, default=10, help="stages to show in detail")
    args = parser.parse_args()
    if args.command == "paths":
        triage_paths(args.report, args.limit, args.top)
    if args.command == "cells":
        count_cells(args.netlist)


if __name__ == "__main__":
    main()
