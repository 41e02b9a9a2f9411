import argparse
import re
import sys

CHAIN_COUNT = 16
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\(\s*(\\\S+\s|[^(){},\s]+)?\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*$")


class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.aliases = {}
        self.read()

    def read(self):
        body_start = self.text.index(";") + 1
        position = body_start
        for statement in self.text[body_start:].split(";"):
            start = position
            position += len(statement) + 1
            assign = ASSIGN.match(statement)
            if assign:
                self.aliases[name_of(assign.group(1))] = name_of(assign.group(2))
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
                continue
            cell = match.group(1)
            name = name_of(match.group(2))
            pins = {pin: name_of(net) for pin, net in PIN.findall(match.group(3)) if net}
            self.instances[name] = (cell, pins, start, position)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def source(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def name_of(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:]
    return token


# Buffers and inverters only, back to the port; returns the inversions.
def trace_to_port(netlist, net, port, what):
    inversions = 0
    for _ in range(1000):
        net = netlist.source(net)
        if net == port:
            return inversions
        if net not in netlist.driver:
            raise ValueError(f"{what}: net {net} has no driver on the way to {port}")
        name, _pin = netlist.driver[net]
        cell, pins, _start, _end = netlist.instances[name]
        if BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            inversions += 1
            net = pins["A"]
        else:
            raise ValueError(f"{what}: {cell} {name} lies between {net} and {port}")
    raise ValueError(f"{what}: no end found toward {port}")


# A clock gate of its own memory drives only the memory's clock pin, and its test enable is tied
# low, since the memory holds no scan state. Any other load or test enable makes it an ordinary
# gate, held to scan_en.
def memory_gate(netlist, name):
    pins = netlist.instances[name][1]
    loads = netlist.loads.get(pins.get("GCLK", ""), [])
    if not loads or any("_ASAP7_" in netlist.instances[load][0] or not re.match(r"[rw]?clk$", pin) for load, pin in loads):
        return False
    tie = netlist.driver.get(netlist.source(pins.get("SE", "")))
    return tie is not None and netlist.instances[tie[0]][0].startswith("TIELO")


# From the scan output back to the scan input. Every scan flop inverts (SI to QN).
def trace_chain(netlist, chain):
    scan_in = f"scan_in[{chain}]"
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    visited = set()
    while True:
        net = netlist.source(net)
        if net == scan_in:
            break
        if net not in netlist.driver:
            raise ValueError(f"chain {chain}: net {net} has no driver; the chain is cut")
        name, pin = netlist.driver[net]
        if name in visited:
            raise ValueError(f"chain {chain}: loop at {name}")
        visited.add(name)
        cell, pins, _start, _end = netlist.instances[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            inversions += 1
            se_inversions = trace_to_port(netlist, pins["SE"], "scan_en", f"chain {chain} flop {name} SE")
            if se_inversions % 2:
                raise ValueError(f"chain {chain}: scan_en reaches {name} inverted")
            net = pins["SI"]
        elif BUFFER.match(cell):
            net = pins["A"]
        elif INVERTER.match(cell):
            inversions += 1
            net = pins["A"]
        else:
            raise ValueError(f"chain {chain}: {cell} {name} drives {net}; the chain is cut there")
    flops.reverse()
    return flops, inversions % 2


def read_record(path):
    chains = {}
    with open(path) as record:
        header = record.readline().split("\t")
        if header[:3] != ["chain", "position", "instance"]:
            raise ValueError(f"{path}: unexpected header")
        for line in record:
            fields = line.rstrip("\n").split("\t")
            # The layout database escapes bus brackets in instance names.
            name = re.sub(r"\\(.)", r"\1", fields[2])
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), name))
    return {chain: [name for _, name in sorted(entries)] for chain, entries in chains.items()}


def escaped(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
        return name
    return "\\" + name + " "


def command_trace(args):
    netlist = Netlist(args.netlist)
    lengths = []
    inverts = []
    members = {}
    for chain in range(CHAIN_COUNT):
        flops, invert = trace_chain(netlist, chain)
        members[chain] = flops
        lengths.append(len(flops))
        inverts.append(invert)
        print(f"chain {chain}: {len(flops)} flops, {'inverting' if invert else 'not inverting'}")

    all_flops = sorted(name for name, entry in netlist.instances.items() if SCAN_FLOP.match(entry[0]))
    on_chains = sorted(name for flops in members.values() for name in flops)
    if all_flops != on_chains:
        missing = sorted(set(all_flops) - set(on_chains))
        raise ValueError(f"{len(missing)} scan flops are on no chain, such as {missing[:3]}")
    if max(lengths) - min(lengths) > 1:
        raise ValueError(f"chains are not balanced: {min(lengths)} to {max(lengths)} flops")

    if args.record:
        record = read_record(args.record)
        for chain in range(CHAIN_COUNT):
            if record.get(chain) != members[chain]:
                raise ValueError(f"chain {chain} differs from the stitch record {args.record}")
        print(f"chains match the stitch record {args.record}")

    gates = sorted(name for name, entry in netlist.instances.items() if CLOCK_GATE.match(entry[0]))
    memory_gates = 0
    for name in gates:
        pins = netlist.instances[name][1]
        if memory_gate(netlist, name):
            memory_gates += 1
            continue
        if trace_to_port(netlist, pins.get("SE", ""), "scan_en", f"clock gate {name} SE") % 2:
            raise ValueError(f"scan_en reaches clock gate {name} inverted")
    if memory_gates:
        print(f"{memory_gates} memory clock gates with the test enable tied low")

    with open(args.out, "w") as out:
        out.write(f"localparam int CHAIN_LENGTH [{CHAIN_COUNT}] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam bit CHAIN_INVERTS [{CHAIN_COUNT}] = '{{{', '.join(map(str, inverts))}}};\n")
        out.write(f"localparam int CLOCK_GATES = {len(gates)};\n\n")
        out.write("task automatic close_clock_gates();\n")
        for name in gates:
            out.write(f"  force dut.{escaped(name)}.ENA = 1'b0;\n")
        out.write("endtask\n")
    print(f"{len(all_flops)} scan flops in {CHAIN_COUNT} chains of {min(lengths)} to {max(lengths)}, "
          f"{len(gates)} clock gates")


def command_cut(args):
    netlist = Netlist(args.netlist)
    flops, _invert = trace_chain(netlist, args.chain)
    name = flops[len(flops) // 2]
    _cell, pins, start, end = netlist.instances[name]
    statement = netlist.text[start:end]
    connection = re.compile(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    replacement = f".SI({escaped(pins['QN'])})"
    cut, count = connection.subn(lambda _match: replacement, statement)
    if count != 1 or pins["SI"] == pins["QN"]:
        raise ValueError(f"cannot cut chain {args.chain} at {name}")
    with open(args.out, "w") as out:
        out.write(netlist.text[:start] + cut + netlist.text[end:])
    print(f"chain {args.chain} cut at {name} (position {len(flops) // 2}): SI reads its own QN")


def command_untest(args):
    netlist = Netlist(args.netlist)
    gates = sorted(name for name, entry in netlist.instances.items() if CLOCK_GATE.match(entry[0]))
    gated = []
    for name in gates:
        _cell, pins, start, end = netlist.instances[name]
        flops = [load for load, pin in netlist.loads.get(pins["GCLK"], []) if pin == "CLK"]
        gated.append((len(flops), name))
    count, name = max(gated)
    _cell, pins, start, end = netlist.instances[name]
    statement = netlist.text[start:end]
    connection = re.compile(r"\.SE\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    tied, found = connection.subn(lambda _match: ".SE(1'b0)", statement)
    if found != 1:
        raise ValueError(f"cannot tie the test enable of {name}")
    with open(args.out, "w") as out:
        out.write(netlist.text[:start] + tied + netlist.text[end:])
    print(f"test enable of {name} tied low; {count} registers behind it")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace", help="write chain lengths, polarities and clock gates")
    trace.add_argument("netlist")
    trace.add_argument("--record", help="the stitch record to compare with")
    trace.add_argument("--out", required=True)
    cut = commands.add_parser("cut", help="write a copy with one chain cut in its middle")
    cut.add_argument("netlist")
    cut.add_argument("--chain", type=int, required=True)
    cut.add_argument("--out", required=True)
    untest = commands.add_parser("untest", help="write a copy with the test enable of one clock gate tied low")
    untest.add_argument("netlist")
    untest.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "trace":
            command_trace(args)
        elif args.command == "cut":
            command_cut(args)
        else:
            command_untest(args)
    except ValueError as error:
        sys.exit(f"scan chains: {error}")


if __name__ == "__main__":
    main()
