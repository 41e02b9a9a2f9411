import argparse
import collections
import re
import sys
from pathlib import Path

import klayout.db as db

from views_check_netlist import plain, read_rtl_ports


def read_def(path):
    text = path.read_text()
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not die or not units or not components:
        sys.exit("gds check: no DIEAREA, UNITS or COMPONENTS in %s" % path)
    scale = float(units.group(1))
    outline = tuple(int(value) / scale for value in die.groups())
    counts = collections.Counter(master for _, master in re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M))
    return outline, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--ports", required=True, type=Path)
    parser.add_argument("--memories", nargs="+", required=True)
    args = parser.parse_args()

    faults = []
    outline, placed = read_def(args.def_path)
    layout = db.Layout()
    layout.read(str(args.gds))

    # TOP CELL AND OUTLINE
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["rim"]:
        print("gds check: top cells %s, not rim alone" % tops)
        print("gds check: FAIL, 1 faults")
        sys.exit(1)
    top = layout.top_cell()
    box = top.dbbox()
    if any(abs(value - edge) > 1e-6 for value, edge in zip((box.left, box.bottom, box.right, box.top), outline)):
        faults.append("the top spans %s, the die is %s" % (box, outline))

    # CELLS
    # Every cell of the layout is placed as often as in the final DEF and has its own shapes, but the
    # memories, which stay empty until the vendor's layout fills them.
    used = collections.Counter()
    for instance in top.each_inst():
        used[instance.cell.name] += instance.size()
    for master, count in sorted(placed.items()):
        cell = layout.cell(master)
        if cell is None:
            faults.append("no cell %s, which the layout places %d times" % (master, count))
            continue
        if used[master] != count:
            faults.append("%s placed %d times, %d in the layout" % (master, used[master], count))
        empty = cell.is_empty() and not cell.child_cells()
        if master in args.memories and not empty:
            faults.append("memory %s has shapes of its own" % master)
        elif master not in args.memories and empty:
            faults.append("cell %s is empty" % master)
    for master in args.memories:
        if master not in placed:
            faults.append("memory %s is not in the layout" % master)
    standard = sum(count for master, count in placed.items() if master not in args.memories)
    others = sorted(name for name in used if name not in placed)
    empty_others = [name for name in others if layout.cell(name).is_empty() and not layout.cell(name).child_cells()]
    if empty_others:
        faults.append("empty cells that the DEF does not place: %s" % ", ".join(empty_others[:5]))

    # PIN LABELS
    # One label for each port and supply pin.
    labels = collections.Counter()
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(db.Shapes.STexts):
            labels[shape.text_string] += 1
    expected = set(read_rtl_ports(args.ports)) | {"VDD", "VSS"}
    missing = sorted(expected - set(labels))
    doubled = sorted(name for name, count in labels.items() if count > 1)
    strange = sorted(set(labels) - expected)
    if missing or doubled or strange:
        faults.append("pin labels: missing %s, more than once %s, not a port %s" % (missing[:5], doubled[:5], strange[:5]))

    memories = ", ".join("%s (%d)" % (master, placed[master]) for master in args.memories if master in placed)
    print("gds check: top rim %.3f x %.3f um, %d standard cells of %d kinds with their layout, %d other cells (vias), %d pin labels" % (
        box.width(), box.height(), standard, len([name for name in placed if name not in args.memories]), len(others), sum(labels.values())))
    print("gds check: black boxes, to be filled by the memory vendor's GDS at integration: %s" % memories)
    for fault in faults:
        print("gds check: %s" % fault)
    if faults:
        print("gds check: FAIL, %d faults" % len(faults))
        sys.exit(1)
    print("gds check: PASS")


if __name__ == "__main__":
    main()
