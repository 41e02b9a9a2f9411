#!/usr/bin/env python3
"""Clock-to-output delay and output slew of the kit's integrated clock gates, from Liberty.

Reads the kit's sequential Liberty file (NLDM, one corner) and prints, for each ICG cell, its area,
the CLK pin capacitance, and the rising CLK -> GCLK delay and GCLK rise transition interpolated at
the given input transitions and loads, with the ENA setup to the rising CLK edge. Run:

    python3 scripts/icg_tables.py LIBERTY --load 25 --load 30 --slew 20 --slew 40
"""
import argparse
import gzip
import re
import sys


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def block_at(text, start):
    """Text of the group whose opening brace is the first one at or after start."""
    depth = 0
    opening = text.index("{", start)
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise ValueError("unclosed group")


def groups(text, name):
    """(argument, body) of every group NAME (ARG) { ... } at any depth."""
    found = []
    for match in re.finditer(r"\b%s\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{" % name, text):
        found.append((match.group(1).strip(), block_at(text, match.start())))
    return found


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", text)]


def table(body, name):
    tables = groups(body, name)
    if len(tables) != 1:
        raise ValueError("expected one %s table, found %d" % (name, len(tables)))
    inner = tables[0][1]
    index_1 = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", inner).group(1))
    index_2 = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", inner).group(1))
    values = numbers(re.search(r"values\s*\(([^;]*)\)\s*;", inner, re.S).group(1))
    if len(values) != len(index_1) * len(index_2):
        raise ValueError("%s: %d values for a %d x %d table" % (name, len(values), len(index_1), len(index_2)))
    rows = [values[i * len(index_2):(i + 1) * len(index_2)] for i in range(len(index_1))]
    return index_1, index_2, rows


def interpolate(axis, value):
    """Index below and the weight of the index above (extrapolates at the ends)."""
    if value <= axis[0]:
        low = 0
    elif value >= axis[-1]:
        low = len(axis) - 2
    else:
        low = max(i for i in range(len(axis) - 1) if axis[i] <= value)
    weight = (value - axis[low]) / (axis[low + 1] - axis[low])
    return low, weight


def lookup(tab, first, second):
    index_1, index_2, rows = tab
    i, a = interpolate(index_1, first)
    j, b = interpolate(index_2, second)
    top = rows[i][j] * (1 - b) + rows[i][j + 1] * b
    bottom = rows[i + 1][j] * (1 - b) + rows[i + 1][j + 1] * b
    return top * (1 - a) + bottom * a


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("liberty")
    parser.add_argument("--load", type=float, action="append", required=True, help="fF at GCLK")
    parser.add_argument("--slew", type=float, action="append", required=True, help="ps at CLK")
    args = parser.parse_args()

    text = read_text(args.liberty)
    cells = [(name, body) for name, body in groups(text, "cell") if name.startswith("ICG")]
    if not cells:
        sys.exit("no ICG cell in %s" % args.liberty)
    print("cell area_um2 clk_cap_ff slew_ps load_ff delay_ps out_slew_ps ena_setup_ps")
    for name, body in cells:
        area = float(re.search(r"\barea\s*:\s*([\d.]+)", body).group(1))
        pins = dict(groups(body, "pin"))
        clk_cap = float(re.search(r"\bcapacitance\s*:\s*([\d.]+)", pins["CLK"]).group(1))
        arcs = [timing for _, timing in groups(pins["GCLK"], "timing")
                if re.search(r"related_pin\s*:\s*\"?CLK\"?", timing) and groups(timing, "cell_rise")]
        if len(arcs) != 1:
            sys.exit("%s: expected one CLK to GCLK arc, found %d" % (name, len(arcs)))
        delay = table(arcs[0], "cell_rise")
        slew = table(arcs[0], "rise_transition")
        setups = [timing for _, timing in groups(pins["ENA"], "timing")
                  if re.search(r"timing_type\s*:\s*setup_rising", timing)]
        if not setups:
            sys.exit("%s: no ENA setup arc" % name)
        setup_tables = [table(arc, kind) for arc in setups for kind in ("rise_constraint", "fall_constraint")]
        for slew_in in args.slew:
            for load in args.load:
                # The setup tables' axes are the data and the clock transitions; take a 20 ps
                # enable transition from a flop beside the gate, and the largest of the arcs.
                print("%s %.5f %.3f %.0f %.1f %.1f %.1f %.1f" % (
                    name, area, clk_cap, slew_in, load, lookup(delay, slew_in, load),
                    lookup(slew, slew_in, load), max(lookup(tab, 20.0, slew_in) for tab in setup_tables)))


if __name__ == "__main__":
    main()
