import argparse
import collections
import json
import re
import sys
import tomllib
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
import floorplan  # noqa: E402

UTILIZATION_TOLERANCE = 0.005
PLACED_UTILIZATION_MAX = 0.68
ASPECT_TOLERANCE = 0.02
PIN_MIDDLE_REACH = 15.0
CHAINS = 16
# The router's macro placement moves a macro by less than a track pitch to put its pins on tracks.
MACRO_SNAP = 0.1
PIN_SIDE = {"N": "west", "FN": "east"}
EDGES = ("north", "south", "east", "west")

# TARGETS
# The 1.125 GHz layouts' rules, in the form of a targets file. A derivative in another outline
# gives its own with --targets.
TARGETS_1X = {
    "outline": {"aspect": "3:2", "tolerance": ASPECT_TOLERANCE, "longer": "east-west"},
    "clock": {"x": "middle", "tolerance": 1.0, "reach": PIN_MIDDLE_REACH},
    "macros": {"pair": [
        {"name": "ramp", "west": "u_ramp.u_even", "east": "u_ramp.u_odd", "edge": "north", "westmost": True},
        {"west": "u_bins.u_bank[0]", "east": "u_bins.u_bank[1]", "edge": "north"},
        {"west": "u_bins.u_bank[2]", "east": "u_bins.u_bank[3]", "edge": "north"},
    ]},
}

# Required keys of each table with their types, and optional keys with their types and defaults
TARGET_KEYS = {
    "outline": ({"aspect": str, "tolerance": float, "longer": str}, {}),
    "clock": ({"x": (float, str), "tolerance": float, "reach": float}, {}),
    "pins": ({}, {"south_end_before_macros": (bool, False)}),
    "plan": ({}, {"single_port_macros": (int, 7), "utilization": ((float, str), floorplan.UTILIZATION)}),
    "macros.pair": ({"west": str, "east": str, "edge": str},
                    {"name": (str, ""), "westmost": (bool, False), "corner": (str, ""),
                     "channel": (float, 2 * floorplan.HALO)}),
    "macros.edge": ({"macro": str, "edge": str, "pins": str}, {"back_to_back": (str, "")}),
    "macros.column": ({"macros": list, "edge": str, "pins": str}, {}),
    "macros.stack": ({"macros": list, "edge": str, "pins": str}, {}),
    "macros.facing": ({"macro": str, "faces": list},
                      {"channel": (float, 2 * floorplan.HALO), "interior_above": (float, None)}),
}
KIND_NAMES = {str: "a string", float: "a number", int: "a whole number", bool: "true or false", list: "a list"}
CHOICES = {
    "longer": ("east-west", "north-south"),
    "edge": EDGES,
    "pins": ("east", "west"),
    "corner": ("", "east", "west"),
}


def read_targets(targets, source):
    """The targets checked against their keys and types, with the defaults filled in."""

    def fail(message):
        raise SystemExit("check_floorplan: %s: %s" % (source, message))

    def table(name, value):
        required, optional = TARGET_KEYS[name]
        if not isinstance(value, dict):
            fail("[%s] is not a table" % name)
        unknown = sorted(set(value) - set(required) - set(optional))
        missing = sorted(set(required) - set(value))
        if unknown or missing:
            fail("[%s] %s" % (name, ", ".join(["unknown key %s" % k for k in unknown] + ["no key %s" % k for k in missing])))
        entry = {key: default for key, (_, default) in optional.items()}
        entry.update(value)
        for key, item in entry.items():
            if key not in value:
                continue
            kinds = required[key] if key in required else optional[key][0]
            kinds = kinds if isinstance(kinds, tuple) else (kinds,)
            if float in kinds and type(item) is int:
                item = entry[key] = float(item)
            if type(item) not in kinds:
                fail("[%s] %s = %r is not %s" % (name, key, item, " or ".join(KIND_NAMES[k] for k in kinds)))
            if key in CHOICES and item not in CHOICES[key]:
                fail("[%s] %s = %r is none of %s" % (name, key, item, ", ".join(c for c in CHOICES[key] if c)))
            if isinstance(item, list) and (not item or not all(isinstance(v, str) for v in item)):
                fail("[%s] %s is not a list of macro names" % (name, key))
        return entry

    unknown = sorted(set(targets) - {"outline", "clock", "pins", "plan", "macros"})
    if unknown:
        fail("unknown tables %s" % " ".join(unknown))
    for name in ("outline", "clock"):
        if name not in targets:
            fail("no [%s] table" % name)
    result = {"outline": table("outline", targets["outline"]), "clock": table("clock", targets["clock"]),
              "pins": table("pins", targets.get("pins", {})), "plan": table("plan", targets.get("plan", {}))}
    if isinstance(result["plan"]["utilization"], str) and result["plan"]["utilization"] != "plan":
        fail("[plan] utilization is neither a fraction nor \"plan\"")
    if not re.fullmatch(r"[1-9]\d*:[1-9]\d*", result["outline"]["aspect"]):
        fail("[outline] aspect is not written as width:height")
    if isinstance(result["clock"]["x"], str) and result["clock"]["x"] != "middle":
        fail("[clock] x is neither a position in um nor \"middle\"")
    macros = targets.get("macros", {})
    kinds = ("pair", "edge", "column", "stack", "facing")
    if not isinstance(macros, dict) or set(macros) - set(kinds):
        fail("[macros] holds only the lists %s" % ", ".join(kinds))
    result["macros"] = {}
    for kind in kinds:
        rules = macros.get(kind, [])
        if not isinstance(rules, list):
            fail("macros.%s is not a list of tables" % kind)
        result["macros"][kind] = [table("macros." + kind, rule) for rule in rules]
    return result


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) / self.dbu for v in die.groups()]
        self.rows = [(int(x) / self.dbu, int(y) / self.dbu, int(n) * int(step) / self.dbu, site)
                     for site, x, y, n, step in
                     re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
        self.components = {}
        self.unplaced = 0
        section = self.section(text, "COMPONENTS")
        for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)([^;]*);", section, re.M):
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                value = (master, int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu, place.group(3))
            else:
                value = (master, None, None, None)
                self.unplaced += 1
            self.components[name.replace("\\", "")] = value
        self.pins = {}
        for block in self.section(text, "PINS").split("\n    - ")[1:]:
            name = block.split()[0].replace("\\", "")
            layer = re.search(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            if layer and place and "+ SPECIAL" not in block:
                self.pins[name] = (layer.group(1), int(place.group(1)) / self.dbu, int(place.group(2)) / self.dbu)
        self.blockages = [(kind, [int(v) / self.dbu for v in box])
                          for kind, *box in re.findall(
                              r"- (LAYER \S+|PLACEMENT)[^;(]*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                              self.section(text, "BLOCKAGES"))]
        self.special = self.section(text, "SPECIALNETS")
        self.nets = self.section(text, "NETS")

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""


class Report:
    def __init__(self):
        self.failed = collections.OrderedDict()

    def rule(self, group, ok, text):
        print("%s  %-12s %s" % ("PASS" if ok else "FAIL", group, text))
        if not ok:
            self.failed[group] = True


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-3 and outer[1] <= inner[1] + 1e-3 and outer[2] >= inner[2] - 1e-3 and outer[3] >= inner[3] - 1e-3


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else -1


def std_area(design, sizes):
    area = 0.0
    for master, *_ in design.components.values():
        width, height = sizes[master]
        if height <= 10 * floorplan.ROW_H and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            area += width * height
    return area


def check_outline(report, plan, floor, placed, sizes, outline, targets):
    die = placed.die
    width, height = die[2] - die[0], die[3] - die[1]
    across, along = (int(v) for v in outline["aspect"].split(":"))
    longer = width > height if outline["longer"] == "east-west" else height > width
    report.rule("outline", abs(width / height - across / along) <= outline["tolerance"] and longer,
                "die %.2f x %.2f um, aspect %.3f (%s, longer %s)"
                % (width, height, width / height, outline["aspect"], outline["longer"]))
    report.rule("outline", [round(v, 3) for v in die] == [round(v, 3) for v in plan["die"]],
                "die matches the plan")
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, *_ in floor.components.values() if sizes[m][1] > 10 * floorplan.ROW_H)
    scan_util = (std_area(floor, sizes) + macro_area) / core_area
    if targets["utilization"] == "plan":
        # A footprint taken from another layout fixes the core, so the plan states the share.
        report.rule("utilization", abs(scan_util - plan["utilization"]) <= UTILIZATION_TOLERANCE,
                    "scan netlist and macros at the floorplan: %.1f%% of the footprint's core (plan %.1f%%)"
                    % (100 * scan_util, 100 * plan["utilization"]))
    else:
        report.rule("utilization", abs(scan_util - targets["utilization"]) <= UTILIZATION_TOLERANCE,
                    "scan netlist and macros at the floorplan: %.1f%% of the core (target %.0f%%)"
                    % (100 * scan_util, 100 * targets["utilization"]))
    taps = sum(sizes[m][0] * sizes[m][1] for m, *_ in placed.components.values() if m.startswith("TAPCELL"))
    placed_util = (std_area(placed, sizes) + taps + macro_area) / core_area
    report.rule("utilization", placed_util <= PLACED_UTILIZATION_MAX,
                "placed cells, taps and macros: %.1f%% of the core (at most %.0f%%)"
                % (100 * placed_util, 100 * PLACED_UTILIZATION_MAX))
    report.rule("placement", placed.unplaced == 0, "%d unplaced components" % placed.unplaced)


def check_keepout(report, plan, placed, sizes):
    keepout = plan["keepout"]
    report.rule("keep-out", abs((keepout[2] - keepout[0]) - floorplan.KEEPOUT) < 1e-3
                and abs((keepout[3] - keepout[1]) - floorplan.KEEPOUT) < 1e-3
                and abs(keepout[2] - placed.die[2]) < 1e-3 and abs(keepout[3] - placed.die[3]) < 1e-3,
                "25 x 25 um at the north-east corner of the die")
    inside = []
    for name, (master, x, y, orient) in placed.components.items():
        if x is None:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if overlaps([x, y, x + width, y + height], keepout):
            inside.append(name)
    report.rule("keep-out", not inside, "%d cells in the keep-out%s" % (len(inside), (", such as " + inside[0]) if inside else ""))
    rows = [r for r in placed.rows if overlaps([r[0], r[1], r[0] + r[2], r[1] + floorplan.ROW_H], keepout)]
    report.rule("keep-out", not rows, "%d rows reach into the keep-out" % len(rows))
    kinds = {kind for kind, box in placed.blockages if covers(box, keepout)}
    needed = {"PLACEMENT"} | {"LAYER %s" % layer for layer in plan["keepout_layers"]}
    report.rule("keep-out", needed <= kinds, "blockages over it: %s" % " ".join(sorted(kinds)) if kinds else "no blockage over it")
    wires = 0
    for layer, x1, y1, x2, y2 in re.findall(r"(M[1-4]) \d+ \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)",
                                            placed.special):
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        box = sorted([int(x1), int(x2)]) + sorted([int(y1), int(y2)])
        if overlaps([box[0] / placed.dbu, box[2] / placed.dbu, box[1] / placed.dbu + 1e-3, box[3] / placed.dbu + 1e-3], keepout):
            wires += 1
    report.rule("keep-out", wires == 0, "%d supply wires on M1-M4 in it" % wires)
    signal = 0
    for layer, points in re.findall(r"(?:ROUTED|NEW) (M[1-4]) ((?:\( (?:-?\d+|\*) (?:-?\d+|\*)(?: \d+)? \) ?)+)", placed.nets):
        for x, y in re.findall(r"\( (-?\d+) (-?\d+)", points):
            if keepout[0] < int(x) / placed.dbu < keepout[2] and keepout[1] < int(y) / placed.dbu < keepout[3]:
                signal += 1
    report.rule("keep-out", signal == 0, "%d signal wire points on M1-M4 in it" % signal)


def check_pins(report, placed, clock):
    pins = placed.pins
    width, height = placed.die[2], placed.die[3]

    def edge(name):
        layer, x, y = pins[name]
        if abs(x - placed.die[0]) < 0.5:
            return "west"
        if abs(y - placed.die[1]) < 0.5:
            return "south"
        if abs(x - width) < 0.5:
            return "east"
        return "north"

    def group(pattern):
        return [n for n in pins if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", n))]

    smp = group(r"s_smp_\w+")
    prb = group(r"s_prb_\w+")
    south = group(r"m_rpt_\w+") + group(r"irq") + group(r"s_axil_\w+")
    report.rule("pins", smp and all(edge(n) == "west" and pins[n][2] < height / 2 for n in smp),
                "%d s_smp pins on the south half of the west edge" % len(smp))
    report.rule("pins", prb and all(edge(n) == "west" and pins[n][2] > height / 2 for n in prb),
                "%d s_prb pins on the north half of the west edge" % len(prb))
    report.rule("pins", south and all(edge(n) == "south" for n in south),
                "%d report, interrupt and AXI4-Lite pins on the south edge" % len(south))
    lanes = sorted(group(r"s_smp_tdata"), key=bit_index)
    ordered = all(pins[a][2] < pins[b][2] for a, b in zip(lanes, lanes[1:]))
    report.rule("pins", lanes and ordered, "s_smp_tdata in lane order from south to north")
    clock_x = width / 2 if clock["x"] == "middle" else clock["x"]
    clock_ok = "clk" in pins and edge("clk") == "south" and abs(pins["clk"][1] - clock_x) <= clock["tolerance"]
    if clock["x"] == "middle":
        report.rule("pins", clock_ok, "clk at the middle of the south edge")
    else:
        report.rule("pins", clock_ok, "clk on the south edge at %s um (%.2f um within %.2f um)"
                    % ("%.2f" % pins["clk"][1] if "clk" in pins else "no", clock_x, clock["tolerance"]))
    beside = ["axil_clk", "rst_n"] + group(r"scan_\w+")
    report.rule("pins", all(n in pins and edge(n) == "south" and abs(pins[n][1] - clock_x) <= clock["reach"] for n in beside),
                "axil_clk, rst_n and scan pins within %.0f um of clk" % clock["reach"])
    report_x = [pins[n][1] for n in group(r"m_rpt_\w+") + group(r"irq")]
    axil_x = [pins[n][1] for n in group(r"s_axil_\w+")]
    report.rule("pins", report_x and axil_x and min(report_x) > pins.get("clk", ("", 1e9, 0))[1] and min(axil_x) > max(report_x),
                "report east of the clock, AXI4-Lite east of the report")
    unplaced = [n for n in pins if edge(n) not in ("west", "south")]
    report.rule("pins", not unplaced, "%d pins on the north or east edge" % len(unplaced))


def check_macros(report, plan, placed, sizes, rules, single_port):
    by_name = {name: value for name, value in placed.components.items() if sizes[value[0]][1] > 10 * floorplan.ROW_H}
    for entry in plan["macros"]:
        found = [n for n, v in by_name.items() if n.startswith(entry["pattern"]) and v[0] == entry["master"]]
        if len(found) != 1:
            report.rule("macros", False, "%d macros match %s" % (len(found), entry["pattern"]))
            continue
        master, x, y, orient = by_name[found[0]]
        report.rule("macros", orient in PIN_SIDE and PIN_SIDE[orient] == entry["pins"]
                    and abs(x - entry["x"]) < MACRO_SNAP and abs(y - entry["y"]) < MACRO_SNAP,
                    "%s at %.3f %.3f, %s, pins %s" % (entry["pattern"], x, y, orient, PIN_SIDE.get(orient, "on no vertical edge")))
    row = [e for e in plan["macros"] if e["pattern"] != "u_rsum.u_hist"]
    core = plan["core"]

    def find(pattern):
        return next((by_name[n] for n in by_name if n.startswith(pattern)), None)

    def box(macro, halo=0.0):
        master, x, y, _ = macro
        width, height = sizes[master]
        return [x - halo, y - halo, x + width + halo, y + height + halo]

    def on_edge(macro, edge):
        side = {"west": 0, "south": 1, "east": 2, "north": 3}[edge]
        return abs(box(macro)[side] - core[side]) < floorplan.ROW_H

    def gap(west, east):
        return box(east)[0] - box(west)[2]

    # FACE TO FACE PAIRS
    for pair in rules["pair"]:
        west, east = find(pair["west"]), find(pair["east"])
        if not west or not east:
            report.rule("macros", False, "pair %s and %s not found" % (pair["west"], pair["east"]))
            continue
        facing = west[3] == "FN" and east[3] == "N"
        edge = on_edge(west, pair["edge"]) and on_edge(east, pair["edge"])
        report.rule("macros", facing and edge and gap(west, east) >= pair["channel"],
                    "%s and %s face each other on the %s edge across %.2f um"
                    % (pair["west"], pair["east"], pair["edge"], gap(west, east)))
    for pair in rules["pair"]:
        both = [m for m in (find(pair["west"]), find(pair["east"])) if m]
        name = pair["name"] or "%s and %s" % (pair["west"], pair["east"])
        if pair["westmost"]:
            report.rule("macros", len(both) == 2 and all(min(m[1] for m in both) <= m[1] for m in by_name.values()),
                        "the %s pair is the westmost" % name)
        if pair["corner"]:
            report.rule("macros", len(both) == 2 and on_edge(find(pair[pair["corner"]]), pair["corner"]),
                        "the %s pair stands in the %s-%s corner" % (name, pair["edge"], pair["corner"]))

    # MACROS ON AN EDGE
    for rule in rules["edge"]:
        macro = find(rule["macro"])
        if not macro:
            report.rule("macros", False, "%s not found" % rule["macro"])
            continue
        side = PIN_SIDE.get(macro[3], "on no vertical edge")
        ok = on_edge(macro, rule["edge"]) and side == rule["pins"]
        text = "%s on the %s edge, pins %s" % (rule["macro"], rule["edge"], side)
        if rule["back_to_back"]:
            other = find(rule["back_to_back"])
            if other:
                west, east = sorted([macro, other], key=lambda m: m[1])
                ok = ok and (west[3], east[3]) == ("N", "FN") and gap(west, east) >= 2 * floorplan.HALO
                text += ", back to back with %s across %.2f um" % (rule["back_to_back"], gap(west, east))
            else:
                ok = False
                text += ", and %s not found" % rule["back_to_back"]
        report.rule("macros", ok, text)

    # COLUMNS
    # Listed from south to north. A column starts on the core's south edge and stays below the keep-out.
    for rule in rules["column"]:
        column = [find(pattern) for pattern in rule["macros"]]
        name = "%s to %s" % (rule["macros"][0], rule["macros"][-1])
        if not all(column):
            report.rule("macros", False, "column %s: %d of %d macros not found" % (name, column.count(None), len(column)))
            continue
        sides = sorted({PIN_SIDE.get(m[3], "on no vertical edge") for m in column})
        report.rule("macros", all(on_edge(m, rule["edge"]) for m in column) and sides == [rule["pins"]],
                    "column %s on the %s edge, pins %s" % (name, rule["edge"], " and ".join(sides)))
        gaps = [box(upper)[1] - box(lower)[3] for lower, upper in zip(column, column[1:])]
        report.rule("macros", on_edge(column[0], "south") and all(g >= 2 * floorplan.HALO for g in gaps),
                    "column %s rises from %.2f um on the core's south edge, gaps %s um (at least %.2f um)"
                    % (name, column[0][2], " ".join("%.2f" % g for g in gaps) or "none", 2 * floorplan.HALO))
        top = max(box(m, floorplan.HALO)[3] for m in column)
        report.rule("macros", top <= plan["keepout"][1],
                    "column %s ends at %.2f um with its halo, below the keep-out at %.2f um" % (name, top, plan["keepout"][1]))

    # STACKS
    # Listed from the edge inward: the first stands on the north edge, or on the east edge with its
    # halo below the keep-out, and each next one a back gap below, in the same column.
    for rule in rules["stack"]:
        stack = [find(pattern) for pattern in rule["macros"]]
        name = "%s to %s" % (rule["macros"][0], rule["macros"][-1])
        if not all(stack):
            report.rule("macros", False, "stack %s: %d of %d macros not found" % (name, stack.count(None), len(stack)))
            continue
        sides = sorted({PIN_SIDE.get(m[3], "on no vertical edge") for m in stack})
        gaps = [box(upper)[1] - box(lower)[3] for upper, lower in zip(stack, stack[1:])]
        aligned = all(abs(m[1] - stack[0][1]) < floorplan.SITE_W for m in stack)
        placed_ok = on_edge(stack[0], rule["edge"]) and (rule["edge"] != "east" or all(on_edge(m, "east") for m in stack))
        if rule["edge"] == "east":
            placed_ok = placed_ok and box(stack[0], floorplan.HALO)[3] <= plan["keepout"][1] + MACRO_SNAP
        report.rule("macros", placed_ok and aligned and sides == [rule["pins"]] and all(g >= 2 * floorplan.HALO - 1e-6 for g in gaps),
                    "stack %s from the %s edge, pins %s, gaps %s um (at least %.2f um)%s"
                    % (name, rule["edge"], " and ".join(sides), " ".join("%.2f" % g for g in gaps) or "none",
                       2 * floorplan.HALO, "" if aligned else ", not in one column"))

    # FACING MACROS
    # A macro faces one of the named ones across the pin channel, or stands in the interior high
    # enough above the core's south edge.
    for rule in rules["facing"]:
        macro = find(rule["macro"])
        partners = [(pattern, find(pattern)) for pattern in rule["faces"]]
        missing = [pattern for pattern, other in partners if not other]
        if not macro or missing:
            report.rule("macros", False, "%s not found" % " ".join(([] if macro else [rule["macro"]]) + missing))
            continue
        faced = []
        for pattern, other in partners:
            if PIN_SIDE.get(other[3]) == "west":
                apart, turned = gap(macro, other), macro[3] == "FN"
            elif PIN_SIDE.get(other[3]) == "east":
                apart, turned = gap(other, macro), macro[3] == "N"
            else:
                continue
            if turned and abs(macro[2] - other[2]) < floorplan.ROW_H and apart >= rule["channel"]:
                faced.append((pattern, apart))
        above = macro[2] - core[1]
        interior = rule["interior_above"] is not None and above >= rule["interior_above"]
        if faced:
            text = "%s faces %s across %.2f um" % (rule["macro"], faced[0][0], faced[0][1])
        elif interior:
            text = "%s stands in the interior %.2f um above the core's south edge (at least %.2f um)" % (
                rule["macro"], above, rule["interior_above"])
        else:
            text = "%s faces none of %s across %.2f um%s" % (
                rule["macro"], " ".join(rule["faces"]), rule["channel"],
                "" if rule["interior_above"] is None else ", and stands %.2f um above the core's south edge (at least %.2f um)"
                % (above, rule["interior_above"]))
        report.rule("macros", bool(faced) or interior, text)
    report.rule("macros", len(row) == single_port, "%d single-port macros in the plan (%d expected)" % (len(row), single_port))


def check_south_end(report, plan, placed, sizes):
    """The south-edge pins end west of the halo of the first macro within the pins' reach."""
    core = plan["core"]
    reach = core[1] + floorplan.HALO + floorplan.PIN_CHANNEL
    south = [x for layer, x, y in placed.pins.values() if abs(y - placed.die[1]) < 0.5 and abs(x - placed.die[0]) >= 0.5]
    blocking = []
    for name, (master, x, y, orient) in placed.components.items():
        width, height = sizes[master]
        if height > 10 * floorplan.ROW_H and y - floorplan.HALO <= reach:
            blocking.append((x - floorplan.HALO, name))
    if not south:
        report.rule("pins", False, "no pins on the south edge")
    elif not blocking:
        report.rule("pins", True, "south-edge pins end at %.2f um, with no macro on the south edge" % max(south))
    else:
        edge, name = min(blocking)
        report.rule("pins", max(south) < edge,
                    "south-edge pins end at %.2f um, west of %s and its halo at %.2f um" % (max(south), name, edge))


def check_layers(report, placed, config):
    settings = dict(re.findall(r"^export (\w+)\s*=\s*(.*?)\s*$", Path(config).read_text(), re.M))
    report.rule("layers", settings.get("MIN_ROUTING_LAYER") == "M2" and settings.get("MAX_ROUTING_LAYER") == "M7",
                "signal routing M2-M7 in the flow (MIN %s, MAX %s)"
                % (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")))
    high = set(re.findall(r"\b(M8|M9|Pad)\b", placed.nets))
    report.rule("layers", not high, "no signal wire on M8 or M9%s" % (" (found %s)" % " ".join(sorted(high)) if high else ""))
    supply = set(re.findall(r"\b(M\d)\b", placed.special))
    report.rule("layers", {"M8", "M9"} <= supply, "supply mesh on M8 and M9 (supply layers %s)" % " ".join(sorted(supply)))


PASS_THROUGH = re.compile(r"(BUF|INV|HB|CKINV)\w*_ASAP7")


def connections(nets_text):
    """{net: [(instance, pin)]} from a DEF NETS section; a port is ('PIN', name)."""
    nets = {}
    for block in re.split(r"\n\s*- ", "\n" + nets_text)[1:]:
        name = block.split()[0].replace("\\", "")
        head = block.split(" + ")[0].split(";")[0]
        nets[name] = [(inst.replace("\\", ""), pin.replace("\\", ""))
                      for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head) if not inst.lstrip("-").isdigit()]
    return nets


class Netlist:
    def __init__(self, placed):
        self.masters = {name: value[0] for name, value in placed.components.items()}
        self.nets = connections(placed.nets)
        self.net_of = {}
        for net, pins in self.nets.items():
            for pin in pins:
                self.net_of[pin] = net

    def sinks(self, net, kinds):
        """Pins reached from a net through buffers and inverters: [(instance, pin, inversions, cells)]."""
        found = []
        stack = [(net, 0, 0)]
        seen = set()
        while stack:
            current, inversions, cells = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for inst, pin in self.nets.get(current, []):
                master = self.masters.get(inst, "")
                if inst == "PIN":
                    found.append((inst, pin, inversions, cells))
                elif PASS_THROUGH.match(master) and pin == "A":
                    out = self.net_of.get((inst, "Y"))
                    if out:
                        stack.append((out, inversions + master.startswith(("INV", "CKINV")), cells + 1))
                elif pin in kinds:
                    found.append((inst, pin, inversions, cells))
        return found


def memory_clock_gates(netlist, gates):
    """Clock gates whose output drives a memory's clock pin, and those of them whose test enable is
    held low by a tie cell."""
    memory = set()
    for gate in gates:
        for inst, pin in netlist.nets.get(netlist.net_of.get((gate, "GCLK")), []):
            if inst != "PIN" and re.match(r"[rw]?clk$", pin) and "_ASAP7_" not in netlist.masters.get(inst, "_ASAP7_"):
                memory.add(gate)
    tied = {gate for gate in memory
            if any(netlist.masters.get(inst, "").startswith("TIELO") and pin == "L"
                   for inst, pin in netlist.nets.get(netlist.net_of.get((gate, "SE")), []))}
    return memory, tied


def check_scan(report, placed, netlist_def, memory_gates=False):
    registers = {n: v for n, v in placed.components.items() if re.match(r"(SDF|DFF)", v[0])}
    plain = [n for n, v in registers.items() if not v[0].startswith("SDFH")]
    report.rule("scan", registers and not plain,
                "%d registers, %d of them not scan flops%s" % (len(registers), len(plain), (", such as " + plain[0]) if plain else ""))
    forbidden = [n for n, v in placed.components.items() if v[0].startswith("DFFHQx4")]
    report.rule("scan", not forbidden, "no DFFHQx4")
    netlist = Netlist(placed)
    flops = {n for n, v in registers.items() if v[0].startswith("SDFH")}
    gates = {n for n, v in placed.components.items() if v[0].startswith("ICG")}

    # Memory clock gates: where the layout has them, each memory clock pin hangs on a gate of its own
    # whose test enable is tied low, since the memories hold no scan state. They leave the rule below.
    if memory_gates:
        memory, tied = memory_clock_gates(netlist, gates)
        report.rule("scan", memory and tied == memory, "%d memory clock gates, %d of them with the test enable tied low%s"
                    % (len(memory), len(tied), (", not " + sorted(memory - tied)[0]) if memory - tied else ""))
        gates -= memory

    # Scan enable: through buffers only, to every SE pin of a flop and a clock gate.
    enable = netlist.net_of.get(("PIN", "scan_en"))
    reached = [s for s in netlist.sinks(enable, {"SE", "SI", "D", "CLK", "ENA"}) if s[:2] != ("PIN", "scan_en")] if enable else []
    se_flops = {i for i, p, *_ in reached if p == "SE" and i in flops}
    se_gates = {i for i, p, *_ in reached if p == "SE" and i in gates}
    other = [(i, p) for i, p, *_ in reached if p != "SE" or (i not in flops and i not in gates)]
    depth = max((c for *_, c in reached), default=0)
    report.rule("scan", enable is not None and se_flops == flops and se_gates == gates and not other,
                "scan_en reaches %d of %d flop SE pins and %d of %d clock-gate test enables through buffers only "
                "(%d buffer levels)%s" % (len(se_flops), len(flops), len(se_gates), len(gates), depth,
                                          (", and also %s/%s" % other[0]) if other else ""))

    # Chains: scan_in[i] to flops, each flop's QN to the next SI, the last QN to scan_out[i].
    outputs_driven = [i for i in range(CHAINS)
                      if any(p in ("QN", "Q", "Y") for _, p in netlist.nets.get(netlist.net_of.get(("PIN", "scan_out[%d]" % i)), []))]
    if not outputs_driven:
        report.rule("scan", False, "chains are not stitched: no scan_out is driven")
        return
    lengths = {}
    on_chain = collections.Counter()
    for index in range(CHAINS):
        net = netlist.net_of.get(("PIN", "scan_in[%d]" % index))
        chain = []
        inversions = 0
        end = None
        problem = None
        while net is not None:
            nexts = netlist.sinks(net, {"SI"})
            steps = [s for s in nexts if s[0] != "PIN" or s[1].startswith("scan_out")]
            if len(steps) != 1:
                problem = "%d successors after %s" % (len(steps), chain[-1] if chain else "scan_in[%d]" % index)
                break
            inst, pin, inverted, _ = steps[0]
            inversions += inverted
            if inst == "PIN":
                end = pin
                break
            if inst in chain:
                problem = "loop at %s" % inst
                break
            chain.append(inst)
            inversions += 1
            net = netlist.net_of.get((inst, "QN"))
        on_chain.update(chain)
        lengths[index] = len(chain)
        ok = problem is None and end == "scan_out[%d]" % index and inversions % 2 == 0
        report.rule("chains", ok, "chain %d: scan_in[%d] through %d flops to %s%s" % (
            index, index, len(chain), end or "nowhere",
            (" (%s)" % problem) if problem else (", inverting end to end" if inversions % 2 else "")))
    counts = sorted(lengths.values())
    report.rule("chains", counts and counts[-1] - counts[0] <= 1,
                "%d chains of %d to %d flops (balanced to within one)" % (len(counts), counts[0], counts[-1]))
    missing = flops - set(on_chain)
    repeated = [n for n, c in on_chain.items() if c > 1]
    report.rule("chains", not missing and not repeated,
                "%d of %d scan flops on a chain, %d on none, %d on more than one"
                % (len(set(on_chain) & flops), len(flops), len(missing), len(repeated)))


def check_power_sources(report, plan, config):
    """Every feed point of the sign-off configuration lies on an M9 strap of its net."""
    power = tomllib.loads(Path(config).read_text()).get("power", {})
    sources = power.get("sources", {})
    core = plan["core"]
    for net in ("VDD", "VSS"):
        points = sources.get(net, [])
        straps = plan["m9_straps"][net]
        off = [p for p in points if p[0] != "M9" or min(abs(p[1] - x) for x in straps) > floorplan.M9_WIDTH / 2
               or not core[1] <= p[2] <= core[3]]
        report.rule("power", points and not off,
                    "%d %s feed points, %d off the M9 straps of the net" % (len(points), net, len(off)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plan", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--def", dest="placed_def", required=True)
    parser.add_argument("--config", default="flow/config.mk")
    parser.add_argument("--signoff", default="signoff/rim.toml")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--targets", help="the layout's own targets (TOML); the 1.125 GHz ones without it")
    parser.add_argument("--memory-gates", action="store_true",
                        help="the memory clock pins hang on clock gates of their own, with the test enable tied low")
    args = parser.parse_args()

    if args.targets:
        try:
            targets = read_targets(tomllib.loads(Path(args.targets).read_text()), args.targets)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise SystemExit("check_floorplan: cannot read the targets %s: %s" % (args.targets, error))
    else:
        targets = read_targets(TARGETS_1X, "the 1.125 GHz targets")

    plan = json.loads(Path(args.plan).read_text())
    sizes = floorplan.lef_sizes(args.lef)
    floor = Def(args.floorplan_def)
    placed = Def(args.placed_def)
    missing = sorted({m for m, *_ in list(floor.components.values()) + list(placed.components.values())} - set(sizes))
    if missing:
        raise SystemExit("check_floorplan: no LEF size for %s" % " ".join(missing[:5]))

    report = Report()
    check_outline(report, plan, floor, placed, sizes, targets["outline"], targets["plan"])
    check_keepout(report, plan, placed, sizes)
    check_pins(report, placed, targets["clock"])
    check_macros(report, plan, placed, sizes, targets["macros"], targets["plan"]["single_port_macros"])
    if targets["pins"]["south_end_before_macros"]:
        check_south_end(report, plan, placed, sizes)
    check_layers(report, placed, args.config)
    check_scan(report, placed, placed.nets, args.memory_gates)
    check_power_sources(report, plan, args.signoff)
    if report.failed:
        print("check_floorplan: FAILED %s" % " ".join(report.failed))
        sys.exit(1)
    print("check_floorplan: passed")


if __name__ == "__main__":
    main()
