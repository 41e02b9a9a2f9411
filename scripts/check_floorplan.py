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


def check_outline(report, plan, floor, placed, sizes):
    die = placed.die
    width, height = die[2] - die[0], die[3] - die[1]
    report.rule("outline", abs(width / height - floorplan.ASPECT) <= ASPECT_TOLERANCE and width > height,
                "die %.2f x %.2f um, aspect %.3f (3:2, longer east-west)" % (width, height, width / height))
    report.rule("outline", [round(v, 3) for v in die] == [round(v, 3) for v in plan["die"]],
                "die matches the plan")
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(sizes[m][0] * sizes[m][1] for m, *_ in floor.components.values() if sizes[m][1] > 10 * floorplan.ROW_H)
    scan_util = (std_area(floor, sizes) + macro_area) / core_area
    report.rule("utilization", abs(scan_util - floorplan.UTILIZATION) <= UTILIZATION_TOLERANCE,
                "scan netlist and macros at the floorplan: %.1f%% of the core (target %.0f%%)"
                % (100 * scan_util, 100 * floorplan.UTILIZATION))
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


def check_pins(report, placed):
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
    middle = width / 2
    clock_ok = "clk" in pins and edge("clk") == "south" and abs(pins["clk"][1] - middle) <= 1.0
    report.rule("pins", clock_ok, "clk at the middle of the south edge")
    beside = ["axil_clk", "rst_n"] + group(r"scan_\w+")
    report.rule("pins", all(n in pins and edge(n) == "south" and abs(pins[n][1] - middle) <= PIN_MIDDLE_REACH for n in beside),
                "axil_clk, rst_n and scan pins within %.0f um of clk" % PIN_MIDDLE_REACH)
    report_x = [pins[n][1] for n in group(r"m_rpt_\w+") + group(r"irq")]
    axil_x = [pins[n][1] for n in group(r"s_axil_\w+")]
    report.rule("pins", report_x and axil_x and min(report_x) > pins.get("clk", ("", 1e9, 0))[1] and min(axil_x) > max(report_x),
                "report east of the clock, AXI4-Lite east of the report")
    unplaced = [n for n in pins if edge(n) not in ("west", "south")]
    report.rule("pins", not unplaced, "%d pins on the north or east edge" % len(unplaced))


def check_macros(report, plan, placed, sizes):
    by_name = {name: value for name, value in placed.components.items() if sizes[value[0]][1] > 10 * floorplan.ROW_H}
    pin_edge = {"N": "west", "FN": "east"}
    for entry in plan["macros"]:
        found = [n for n, v in by_name.items() if n.startswith(entry["pattern"]) and v[0] == entry["master"]]
        if len(found) != 1:
            report.rule("macros", False, "%d macros match %s" % (len(found), entry["pattern"]))
            continue
        master, x, y, orient = by_name[found[0]]
        report.rule("macros", orient in pin_edge and pin_edge[orient] == entry["pins"]
                    and abs(x - entry["x"]) < MACRO_SNAP and abs(y - entry["y"]) < MACRO_SNAP,
                    "%s at %.3f %.3f, %s, pins %s" % (entry["pattern"], x, y, orient, pin_edge.get(orient, "on no vertical edge")))
    row = [e for e in plan["macros"] if e["pattern"] != "u_rsum.u_hist"]
    row_top = plan["core"][3]
    pairs = [("u_ramp.u_even", "u_ramp.u_odd"), ("u_bins.u_bank[0]", "u_bins.u_bank[1]"), ("u_bins.u_bank[2]", "u_bins.u_bank[3]")]
    for left, right in pairs:
        first = next((by_name[n] for n in by_name if n.startswith(left)), None)
        second = next((by_name[n] for n in by_name if n.startswith(right)), None)
        if not first or not second:
            report.rule("macros", False, "pair %s and %s not found" % (left, right))
            continue
        gap = second[1] - (first[1] + sizes[first[0]][0])
        facing = first[3] == "FN" and second[3] == "N"
        north = all(abs(m[2] + sizes[m[0]][1] - row_top) < floorplan.ROW_H for m in (first, second))
        report.rule("macros", facing and north and gap >= 2 * floorplan.HALO,
                    "%s and %s face each other on the north edge across %.2f um" % (left, right, gap))
    ramp_x = min(by_name[n][1] for n in by_name if n.startswith("u_ramp"))
    report.rule("macros", all(ramp_x <= by_name[n][1] for n in by_name), "the ramp pair is the westmost")
    report.rule("macros", len(row) == 7, "seven single-port macros in the plan")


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


def check_scan(report, placed, netlist_def):
    registers = {n: v for n, v in placed.components.items() if re.match(r"(SDF|DFF)", v[0])}
    plain = [n for n, v in registers.items() if not v[0].startswith("SDFH")]
    report.rule("scan", registers and not plain,
                "%d registers, %d of them not scan flops%s" % (len(registers), len(plain), (", such as " + plain[0]) if plain else ""))
    forbidden = [n for n, v in placed.components.items() if v[0].startswith("DFFHQx4")]
    report.rule("scan", not forbidden, "no DFFHQx4")
    netlist = Netlist(placed)
    flops = {n for n, v in registers.items() if v[0].startswith("SDFH")}
    gates = {n for n, v in placed.components.items() if v[0].startswith("ICG")}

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
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    sizes = floorplan.lef_sizes(args.lef)
    floor = Def(args.floorplan_def)
    placed = Def(args.placed_def)
    missing = sorted({m for m, *_ in list(floor.components.values()) + list(placed.components.values())} - set(sizes))
    if missing:
        raise SystemExit("check_floorplan: no LEF size for %s" % " ".join(missing[:5]))

    report = Report()
    check_outline(report, plan, floor, placed, sizes)
    check_keepout(report, plan, placed, sizes)
    check_pins(report, placed)
    check_macros(report, plan, placed, sizes)
    check_layers(report, placed, args.config)
    check_scan(report, placed, placed.nets)
    check_power_sources(report, plan, args.signoff)
    if report.failed:
        print("check_floorplan: FAILED %s" % " ".join(report.failed))
        sys.exit(1)
    print("check_floorplan: passed")


if __name__ == "__main__":
    main()
