import argparse
import collections
import re
import sys

import scan_chains
from scan_chains import BUFFER, CHAIN_COUNT, INVERTER, OUTPUT_PINS, SCAN_FLOP, Netlist, name_of

# NAME FAMILIES
# Every buffer and inverter of the netlist must fall into one of these, first match wins.
FAMILIES = [
    ("hold", re.compile(r"^hold\d+$")),
    ("setup", re.compile(r"^(rebuffer|split|remap)\d+$")),
    ("design", re.compile(r"^(wire|load_slew|max_cap|max_length|max_fanout|fanout)\d+$")),
    ("port", re.compile(r"^(input|output)\d+$")),
    ("scan port", re.compile(r"^(scan_in_buffer|scan_out_driver)_\d+$")),
    ("clock", re.compile(r"^(clkbuf_|clkinv_|clkload).*$|^.*_clock_buffer$|^.*_balance\d+$")),
    ("synthesis", re.compile(r"^([A-Za-z_][A-Za-z0-9_]*\.)*_\d+_$")),
]
REPAIR = ("hold", "setup", "design")
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ]+$")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*$")
BUS_PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\(\s*\{([^{}]*)\}\s*\)")
EMPTY_PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\(\s*\)")
ANY_PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(")


class ParseError(Exception):
    pass


class ChainError(Exception):
    pass


# LEF
def read_lef(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        properties = False
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS" or properties:
                    properties = words != ["END", "PROPERTYDEFINITIONS"]
                    continue
                if words[0] == "MACRO":
                    macro = {"name": words[1], "area": None, "block": False, "pins": {}}
                    if words[1] in macros:
                        raise ParseError(f"{path}:{number}: macro {words[1]} is defined twice")
                    macros[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["block"] = words[1] == "BLOCK"
                elif words[0] == "SIZE" and pin is None:
                    if len(words) != 4 or words[2] != "BY":
                        raise ParseError(f"{path}:{number}: cannot read SIZE of {macro['name']}")
                    macro["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro["name"]:
                        macro = None
    for name, macro in macros.items():
        if macro["area"] is None:
            raise ParseError(f"macro {name} has no SIZE")
    return macros


# NETLIST
# The reader of scan_chains.py skips bus connections such as the memories' .rd_out({...}) and takes
# pin directions from a list of names. Both are completed and checked here against the LEF views,
# so that a connection the reader missed or turned the wrong way stops the script.
class Design(Netlist):
    def __init__(self, path, macros):
        self.macros = macros
        self.outputs = set()
        self.inputs = set()
        super().__init__(path)

    def read(self):
        super().read()
        self.read_declarations()
        for name, (cell, pins, start, end) in self.instances.items():
            self.complete(name, cell, pins, self.text[start:end])

    def read_declarations(self):
        body_start = self.text.index(";") + 1
        for statement in self.text[body_start:].split(";"):
            words = statement.split()
            if not words or words == ["endmodule"]:
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                match = DECLARATION.match(statement)
                if not match:
                    raise ParseError(f"cannot read the declaration '{' '.join(words)}'")
                kind, bus, high, low, name = match.groups()
                name = name_of(name)
                if kind in ("input", "output"):
                    ports = self.inputs if kind == "input" else self.outputs
                    if bus:
                        step = 1 if int(high) >= int(low) else -1
                        for bit in range(int(low), int(high) + step, step):
                            ports.add(f"{name}[{bit}]")
                    else:
                        ports.add(name)
                continue
            match = scan_chains.INSTANCE.match(statement)
            if not match or name_of(match.group(2)) not in self.instances:
                raise ParseError(f"cannot read the statement '{' '.join(words)[:120]}'")

    def complete(self, name, cell, pins, statement):
        macro = self.macros.get(cell)
        if macro is None:
            raise ParseError(f"cell {cell} of {name} is in none of the LEF files")
        connections = scan_chains.INSTANCE.match(statement.rstrip(";")).group(3)
        named = ANY_PIN.findall(connections)
        empty = set(EMPTY_PIN.findall(connections))
        buses = BUS_PIN.findall(connections)
        if len(named) != len(set(named)) or set(named) != set(pins) | empty | {pin for pin, _ in buses}:
            raise ParseError(f"cannot read the connections of {name} ({cell})")

        for pin in pins:
            direction = macro["pins"].get(pin)
            if direction is None:
                raise ParseError(f"{name}: cell {cell} has no pin {pin} in its LEF")
            if (direction == "OUTPUT") != (pin in OUTPUT_PINS):
                raise ParseError(f"{name}: pin {pin} of {cell} is {direction} in its LEF, read the other way")

        for pin, members in buses:
            nets = [name_of(net) for net in members.split(",")]
            for index, net in enumerate(nets):
                bit = f"{pin}[{len(nets) - 1 - index}]"
                direction = macro["pins"].get(bit)
                if direction is None:
                    raise ParseError(f"{name}: cell {cell} has no pin {bit} in its LEF")
                if not net or CONSTANT.match(net):
                    continue
                pins[bit] = net
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise ParseError(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                    self.driver[net] = (name, bit)
                else:
                    self.loads.setdefault(net, []).append((name, bit))

    def is_buffer(self, cell):
        return bool(BUFFER.match(cell) or INVERTER.match(cell))

    def area(self, name):
        return self.macros[self.instances[name][0]]["area"]


def family_of(name):
    for family, pattern in FAMILIES:
        if pattern.match(name):
            return family
    return None


# FANOUT
# Everything a cell reaches through buffers and inverters. A scan-out driver ends the walk, because
# past it lies only the scan_out port.
def reach(design, name):
    kinds = collections.Counter()
    memory_pins = collections.Counter()
    _cell, pins, _start, _end = design.instances[name]
    pending = [pins.get("Y")]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net in design.outputs:
            kinds["scan out" if net.startswith("scan_out[") else "output port"] += 1
        for load, pin in design.loads.get(net, []):
            cell, load_pins, _start, _end = design.instances[load]
            if load.startswith("scan_out_driver_"):
                kinds["scan out"] += 1
            elif SCAN_FLOP.match(cell) and pin == "SI":
                kinds["scan in"] += 1
            elif design.macros[cell]["block"]:
                kinds["memory"] += 1
                memory_pins[(cell, re.sub(r"\[\d+\]$", "", pin))] += 1
            elif design.is_buffer(cell):
                pending.append(load_pins.get("Y"))
            elif SCAN_FLOP.match(cell):
                kinds[f"scan flop {pin}"] += 1
            elif cell.startswith("ICG"):
                kinds[f"clock gate {pin}"] += 1
            else:
                kinds["logic"] += 1
    return kinds, memory_pins


def classify(design, name, family):
    kinds, memory_pins = reach(design, name)
    shift = {kind for kind in kinds if kind in ("scan in", "scan out")}
    functional = set(kinds) - shift
    if family == "port":
        return "5", kinds, memory_pins
    if not kinds:
        return "no load", kinds, memory_pins
    if shift and not functional:
        return "1" if family == "hold" else "1 other", kinds, memory_pins
    if family != "hold":
        return "4", kinds, memory_pins

    # A hold buffer that reaches a memory pin counts as a memory input buffer, whatever else it
    # reaches, because the memory's hold time is what it was inserted for.
    if "memory" in functional:
        return "2", kinds, memory_pins
    if shift:
        return "3 both", kinds, memory_pins
    return "3", kinds, memory_pins


# SHIFT PATHS
# Back from a net through buffers and inverters to the first other cell or to an input port.
# Returns that cell and its pin, or None and the port, and the buffers and inverters passed.
def trace_back(design, net):
    passed = []
    for _ in range(10000):
        if net not in design.driver:
            return None, net, passed
        name, pin = design.driver[net]
        cell, pins, _start, _end = design.instances[name]
        if not design.is_buffer(cell):
            return name, pin, passed
        passed.append(name)
        net = pins.get("A")
    raise ChainError(f"no end found behind net {net}")


def shift_paths(design, chains):
    paths = []
    faults = []
    scan_flops = {name for name, entry in design.instances.items() if SCAN_FLOP.match(entry[0])}
    listed = collections.Counter(name for flops in chains.values() for name in flops)
    for name in sorted(scan_flops - set(listed)):
        faults.append(f"scan flop {name} is on no chain")
    for name, count in sorted(listed.items()):
        if count > 1:
            faults.append(f"scan flop {name} is listed {count} times")

    for chain in range(CHAIN_COUNT):
        flops = chains.get(chain, [])
        if not flops:
            faults.append(f"chain {chain}: no flops")
            continue
        # Hold repair may place buffers between the port and its scan port cell.
        port_buffer = f"scan_in_buffer_{chain}"
        launch = port_buffer
        for position, flop in enumerate(flops):
            entry = design.instances.get(flop)
            if entry is None or not SCAN_FLOP.match(entry[0]):
                faults.append(f"chain {chain} position {position}: {flop} is not a scan flop of the netlist")
                launch = flop
                continue
            source, pin, passed = trace_back(design, entry[1].get("SI"))
            if position == 0:
                reached = source is None and pin == f"scan_in[{chain}]" and port_buffer in passed
                expected = f"scan_in[{chain}] through {port_buffer}"
            else:
                reached = (source, pin) == (launch, "QN")
                expected = f"{launch} (QN)"
            if not reached:
                found = f"{source} ({pin})" if source else f"the port or undriven net {pin}"
                faults.append(f"chain {chain} position {position}: SI of {flop} is reached from {found}, "
                              f"not from {expected}; the chain is cut or out of order")
            paths.append((chain, position, launch, flop, passed))
            launch = flop

        driver = f"scan_out_driver_{chain}"
        source, pin, passed = trace_back(design, f"scan_out[{chain}]")
        if driver not in passed:
            faults.append(f"chain {chain} position {len(flops)}: scan_out[{chain}] is not driven through {driver}")
        elif (source, pin) != (launch, "QN"):
            found = f"{source} ({pin})" if source else f"the port or undriven net {pin}"
            faults.append(f"chain {chain} position {len(flops)}: scan_out[{chain}] is reached from {found}, "
                          f"not from the last flop {launch} (QN)")
        paths.append((chain, len(flops), launch, driver, passed))
    return paths, faults


def traced_chains(design):
    chains = {}
    for chain in range(CHAIN_COUNT):
        try:
            chains[chain], _invert = scan_chains.trace_chain(design, chain)
        except ValueError as error:
            raise ChainError(str(error)) from error
    return chains


# REPORT
def table_rows(design, classes):
    def total(key):
        names = [name for name, (row, _family) in classes.items() if row == key]
        return len(names), sum(design.area(name) for name in names)

    standard = [name for name, entry in design.instances.items() if not design.macros[entry[0]]["block"]]
    standard_area = sum(design.area(name) for name in standard)
    hold = [name for name, (_row, family) in classes.items() if family == "hold"]
    remap_logic = [name for name, entry in design.instances.items()
                   if name.startswith("remap") and not design.is_buffer(entry[0])]
    rows = [
        ("1", "hold buffers on shift paths", *total("1")),
        ("1b", "other repair cells on shift paths", *total("1 other")),
        ("2", "hold buffers at memory inputs", *total("2")),
        ("3", "hold buffers on other functional paths", *total("3")),
        ("3b", "hold buffers on shift and functional paths", *total("3 both")),
        ("4", "setup and design repair buffers and inverters", *total("4")),
        ("5", "port buffers", *total("5")),
    ]
    unloaded = total("no load")
    if unloaded[0]:
        rows.append(("-", "repair cells without a load", *unloaded))
    rows += [
        ("", "hold buffers, all", len(hold), sum(design.area(name) for name in hold)),
        ("", "logic cells rebuilt by setup repair (remap)", len(remap_logic),
         sum(design.area(name) for name in remap_logic)),
        ("", "standard cells, all", len(standard), standard_area),
    ]
    return rows, standard_area


def print_table(rows, standard_area, out):
    out.write(f"{'class':<6}{'cells':>8}{'area um2':>12}{'share':>8}  description\n")
    for key, text, count, area in rows:
        share = 100.0 * area / standard_area if standard_area else 0.0
        out.write(f"{key:<6}{count:>8}{area:>12.3f}{share:>7.2f}%  {text}\n")


def write_tsv(rows, standard_area, path):
    with open(path, "w") as out:
        out.write("class\tdescription\tcells\tarea_um2\tshare_percent\n")
        for key, text, count, area in rows:
            out.write(f"{key}\t{text}\t{count}\t{area:.4f}\t{100.0 * area / standard_area:.3f}\n")


def report(design, args):
    # Name check
    unknown = sorted(name for name, entry in design.instances.items()
                     if design.is_buffer(entry[0]) and family_of(name) is None)
    if unknown:
        for name in unknown[:20]:
            print(f"repair buffers: unknown buffer or inverter {name} ({design.instances[name][0]})", file=sys.stderr)
        sys.exit(f"repair buffers: {len(unknown)} buffers or inverters have a name of no known family")

    # Classes
    classes = {}
    reached = {}
    memory_pins = collections.Counter()
    for name, entry in design.instances.items():
        family = family_of(name)
        if family not in REPAIR + ("port",):
            continue
        if family != "hold" and not design.is_buffer(entry[0]):
            continue
        row, kinds, pins = classify(design, name, family)
        classes[name] = (row, family)
        reached[name] = kinds
        if row == "2":
            memory_pins.update(set(pins))

    rows, standard_area = table_rows(design, classes)
    print_table(rows, standard_area, sys.stdout)
    if args.tsv:
        write_tsv(rows, standard_area, args.tsv)

    # Memory pins
    # A buffer is counted once under every pin group it reaches, so the groups can add up to more
    # than class 2.
    if memory_pins:
        mixed = sum(1 for name, (row, _family) in classes.items() if row == "2" and len(reached[name]) > 1)
        print(f"\nhold buffers at memory inputs, by the pins they reach ({mixed} also reach other loads)")
        for (cell, pin), count in sorted(memory_pins.items()):
            print(f"  {cell:<20}{pin:<12}{count:>6}")

    # Other functional loads
    functional = collections.Counter()
    for name, (row, _family) in classes.items():
        if row in ("3", "3 both"):
            functional.update(set(reached[name]))
    if functional:
        print("\nhold buffers of classes 3 and 3b, by the loads they reach")
        for kind, count in sorted(functional.items()):
            print(f"  {kind:<20}{count:>6}")

        starts = collections.Counter()
        for name, (row, _family) in classes.items():
            if row in ("3", "3 both"):
                source, pin, _passed = trace_back(design, design.instances[name][1].get("A"))
                if source:
                    starts["a cell"] += 1
                elif pin in design.inputs:
                    starts["port " + re.sub(r"\[\d+\]$", "", pin)] += 1
                else:
                    starts["an undriven net"] += 1
        print("\nhold buffers of classes 3 and 3b, by where their path starts")
        for start, count in sorted(starts.items()):
            print(f"  {start:<20}{count:>6}")

    # Shift paths
    try:
        if args.record:
            chains = scan_chains.read_record(args.record)
            source = f"the stitch record {args.record}"
        else:
            chains = traced_chains(design)
            source = "the chains traced in the netlist"
    except (ValueError, IndexError) as error:
        raise ChainError(f"chain check: {error}") from error
    paths, faults = shift_paths(design, chains)
    if faults:
        for fault in faults:
            print(f"repair buffers: {fault}", file=sys.stderr)
        sys.exit(f"repair buffers: chain check against {source} failed, fault count {len(faults)}")

    holds_on_paths = 0
    spread = collections.Counter()
    pairs = []
    for chain, position, launch, capture, passed in paths:
        holds = [name for name in passed if family_of(name) == "hold"]
        holds_on_paths += len(holds)
        spread[len(holds)] += 1
        pairs.append((chain, position, launch, capture, len(holds), sum(design.area(name) for name in holds)))
    shift_holds = sum(1 for name, (row, family) in classes.items()
                      if family == "hold" and {"scan in", "scan out"} & set(reached[name]))
    print(f"\n{len(paths)} shift paths in {CHAIN_COUNT} chains, checked against {source}")
    print("hold buffers per shift path")
    for count in range(max(spread) + 1):
        print(f"  {count:>3}{spread[count]:>8}")
    if holds_on_paths != shift_holds:
        sys.exit(f"repair buffers: {holds_on_paths} hold buffers lie on the traced shift paths, but "
                 f"{shift_holds} reach a scan input; a buffer serves two shift paths")

    if args.pairs:
        with open(args.pairs, "w") as out:
            out.write("chain\tposition\tlaunch\tcapture\thold_buffers\thold_area_um2\n")
            for chain, position, launch, capture, count, area in pairs:
                out.write(f"{chain}\t{position}\t{launch}\t{capture}\t{count}\t{area:.4f}\n")


def main():
    parser = argparse.ArgumentParser(description="Classify the buffers that timing repair inserted.")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and memory LEF files")
    parser.add_argument("--record", help="stitch record (chain, position, instance) to check the chains against")
    parser.add_argument("--tsv", help="write the table here")
    parser.add_argument("--pairs", help="write every shift path and its hold buffers here")
    args = parser.parse_args()

    try:
        design = Design(args.netlist, read_lef(args.lef))
        report(design, args)
    except (ParseError, ChainError, ValueError, OSError) as error:
        sys.exit(f"repair buffers: {error}")


if __name__ == "__main__":
    main()
