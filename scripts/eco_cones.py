import argparse
import gzip
import hashlib
import json
import os
import random
import re
import subprocess
import sys

from scan_chains import INSTANCE, name_of

CELL = re.compile(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
LIB_PIN = re.compile(r"\b(?:pin|bus)\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{")
NET_PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^(){},\s]+)?\s*\)")
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)\"?\s*;")
FUNCTION = re.compile(r"\bfunction\s*:\s*\"([^\"]*)\"\s*;")
SEQUENTIAL = re.compile(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell")
PORT = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*([^;]+?)\s*$", re.S)
DRIVE = re.compile(r"x\d+(p\d+)?_ASAP7_75t_(L|SL|R)$")


class EcoError(Exception):
    pass


# LIBERTY
def block_end(text, start):
    depth = 0
    for position in range(start, len(text)):
        character = text[position]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return position
    raise EcoError("unbalanced braces in a Liberty file")


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            text = lib.read()
        for match in CELL.finditer(text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            end = block_end(text, match.end() - 1)
            body = text[match.end():end]
            pins = {}
            for pin in LIB_PIN.finditer(body):
                pin_end = block_end(body, pin.end() - 1)
                pin_body = body[pin.end():pin_end]
                direction = DIRECTION.search(pin_body)
                function = FUNCTION.search(pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"pins": pins, "sequential": bool(SEQUENTIAL.search(body))}
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise EcoError(f"no Liberty cell for {', '.join(missing[:5])}")
    return cells


# BOOLEAN FUNCTIONS
# Liberty syntax: ! and postfix ' negate, * & and juxtaposition are AND, ^ is XOR, + | are OR.
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&^+|()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            node = ("not", factor())
        elif token == "(":
            node = expression()
            if take() != ")":
                raise EcoError(f"cannot read function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise EcoError(f"cannot read function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = factor()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"[A-Za-z_01]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, factor())
        return node

    def exclusive():
        node = conjunction()
        while peek() == "^":
            take()
            node = ("xor", node, conjunction())
        return node

    def expression():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = expression()
    if position != len(tokens):
        raise EcoError(f"cannot read function {text}")
    return tree


# NETLIST
class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        header_end = text.index(";") + 1
        for statement in text[header_end:].split(";"):
            port = PORT.match(statement)
            if port:
                names = [name_of(name) for name in port.group(5).split(",")]
                for name in names:
                    if port.group(2):
                        high, low = int(port.group(3)), int(port.group(4))
                        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    (self.inputs if port.group(1) == "input" else self.outputs).update(bits)
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("module", "wire", "assign"):
                continue
            pins = {}
            for pin, net in NET_PIN.findall(match.group(3)):
                if net.startswith("{"):
                    bits = [name_of(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = name_of(net)
            self.instances[name_of(match.group(2))] = (match.group(1), pins)

    def link(self, cells):
        self.driver = {}
        self.sinks = []
        for name in sorted(self.instances):
            master, pins = self.instances[name]
            cell = cells[master]
            for pin, net in pins.items():
                direction = cell["pins"].get(pin.split("[")[0], ("input", None))[0]
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif cell["sequential"] or master not in COMBINATIONAL:
                    self.sinks.append((f"{name}/{pin}", net))
        for port in sorted(self.outputs):
            self.sinks.append((port, port))


COMBINATIONAL = set()


def plain_master(master):
    return DRIVE.sub("", master)


# CONES
# A cone's leaves are input ports, constants and the outputs of registers, clock gates and
# memories. Buffers are transparent, so resized or rebuffered logic keeps its signature.
class Cones:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.memo = {}

    def expression(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in ("1'b0", "1'b1"):
                self.memo[current] = ("const", int(current[-1]))
                stack.pop()
                continue
            if current not in self.netlist.driver:
                if current in self.netlist.inputs:
                    self.memo[current] = ("var", f"port:{current}")
                    stack.pop()
                    continue
                raise EcoError(f"net {current} has no driver")
            name, pin = self.netlist.driver[current]
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            function = cell["pins"][pin.split("[")[0]][1]
            if master.startswith("TIEHI"):
                self.memo[current] = ("const", 1)
                stack.pop()
                continue
            if master.startswith("TIELO"):
                self.memo[current] = ("const", 0)
                stack.pop()
                continue
            if master not in COMBINATIONAL or function is None:
                self.memo[current] = ("var", f"out:{name}/{pin}")
                stack.pop()
                continue
            inputs = [pins[p] for p in sorted(pins) if cell["pins"].get(p, ("input",))[0] != "output"]
            pending = [n for n in inputs if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            tree = parse_function(function)
            self.memo[current] = ("gate", plain_master(master), pin,
                                  tuple((p, self.memo[pins[p]]) for p in sorted(pins)
                                        if cell["pins"].get(p, ("input",))[0] != "output"),
                                  tree, name)
            stack.pop()
        return self.memo[net]


def signature(node, memo):
    key = id(node)
    if key in memo:
        return memo[key]
    if node[0] == "gate":
        _, master, pin, inputs, _tree, _name = node
        if master.startswith(("BUF", "HB")):
            value = signature(inputs[0][1], memo)
        else:
            parts = [master, pin] + [f"{p}={signature(child, memo)}" for p, child in inputs]
            value = hashlib.sha1("|".join(parts).encode()).hexdigest()
    else:
        value = f"{node[0]}:{node[1]}"
    memo[key] = value
    return value


# SMT
def smt_terms(node, names, lines, memo):
    key = id(node)
    if key in memo:
        return memo[key]
    if node[0] == "const":
        value = "true" if node[1] else "false"
    elif node[0] == "var":
        if node[1] not in names:
            names[node[1]] = f"v{len(names)}"
            lines.append(f"(declare-const {names[node[1]]} Bool)")
        value = names[node[1]]
    else:
        _, _master, _pin, inputs, tree, _name = node
        pins = {p: smt_terms(child, names, lines, memo) for p, child in inputs}

        def render(part):
            kind = part[0]
            if kind == "pin":
                return pins[part[1]]
            if kind == "const":
                return "true" if part[1] else "false"
            if kind == "not":
                return f"(not {render(part[1])})"
            return f"({kind} {render(part[1])} {render(part[2])})"

        value = f"g{len(memo)}_{len(lines)}"
        lines.append(f"(define-fun {value} () Bool {render(tree)})")
    memo[key] = value
    return value


def prove_equal(pairs, resource_limit, threads, folder):
    # Each solver session takes a share of the pairs; each pair is checked under its own push and
    # pop. The limit counts the solver's steps, not seconds, so a run repeats exactly.
    sessions = []
    for share in range(threads):
        names = {}
        lines = [f"(set-option :rlimit {resource_limit})"]
        memo = {}
        keys = []
        for key, base, patched in pairs[share::threads]:
            left = smt_terms(base, names, lines, memo)
            right = smt_terms(patched, names, lines, memo)
            keys.append(key)
            lines.append(f"(push)(assert (not (= {left} {right})))(check-sat)(pop)")
        path = os.path.join(folder, f"cones_{share}.smt2")
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")
        process = subprocess.Popen(["z3", path], stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
        sessions.append((keys, process))
    answers = {}
    for keys, process in sessions:
        stdout, stderr = process.communicate()
        words = stdout.split()
        if len(words) != len(keys) or any(word not in ("sat", "unsat", "unknown") for word in words):
            raise EcoError(f"z3 gave {len(words)} answers for {len(keys)} checks: {stderr[:300]}")
        answers.update(zip(keys, words))
    return answers


# SIMULATION
# Every leaf gets the same random word in both netlists; a sink whose words differ is changed.
VECTOR_BITS = 4096


def simulate(node, values, memo):
    stack = [node]
    mask = (1 << VECTOR_BITS) - 1
    while stack:
        current = stack[-1]
        if id(current) in memo:
            stack.pop()
            continue
        if current[0] == "const":
            memo[id(current)] = mask if current[1] else 0
        elif current[0] == "var":
            if current[1] not in values:
                seed = int(hashlib.sha1(current[1].encode()).hexdigest(), 16)
                values[current[1]] = random.Random(seed).getrandbits(VECTOR_BITS)
            memo[id(current)] = values[current[1]]
        else:
            pending = [child for _pin, child in current[3] if id(child) not in memo]
            if pending:
                stack.extend(pending)
                continue
            pins = {pin: memo[id(child)] for pin, child in current[3]}

            def evaluate(part):
                kind = part[0]
                if kind == "pin":
                    return pins[part[1]]
                if kind == "const":
                    return mask if part[1] else 0
                if kind == "not":
                    return ~evaluate(part[1]) & mask
                left, right = evaluate(part[1]), evaluate(part[2])
                return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]

            memo[id(current)] = evaluate(current[4])
        stack.pop()
    return memo[id(node)]


def cone_size(node):
    seen = set()
    stack = [node]
    while stack:
        current = stack.pop()
        if current[0] != "gate" or id(current) in seen:
            continue
        seen.add(id(current))
        stack.extend(child for _pin, child in current[3])
    return len(seen)


# PATCH
def gates_of(node, order, seen):
    stack = [(node, False)]
    while stack:
        current, expanded = stack.pop()
        if current[0] != "gate" or id(current) in seen:
            continue
        if expanded:
            seen.add(id(current))
            order.append(current)
            continue
        stack.append((current, True))
        for _pin, child in current[3]:
            stack.append((child, False))


def reference(node):
    if node[0] == "const":
        return f"const:{node[1]}"
    if node[0] == "var":
        return node[1]
    return f"gate:{node[5]}/{node[2]}"


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Registers and outputs whose logic the patch changes, and the cones to copy.")
    parser.add_argument("base", help="synthesized netlist of the frozen RTL")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="the patch for the layout script")
    parser.add_argument("--json", required=True, help="summary")
    parser.add_argument("--proof-gates", type=int, default=400, help="largest cone that goes to the solver")
    parser.add_argument("--resource-limit", type=int, default=10000000, help="solver steps for one cone")
    parser.add_argument("--threads", type=int, default=1, help="solver sessions side by side")
    args = parser.parse_args()

    base = Netlist(args.base)
    patched = Netlist(args.patched)
    masters = {master for netlist in (base, patched) for master, _pins in netlist.instances.values()}
    cells = read_liberty(args.lib, masters)
    for master, cell in cells.items():
        outputs = [pin for pin, (direction, _f) in cell["pins"].items() if direction == "output"]
        if not cell["sequential"] and len(outputs) >= 1 and all(cell["pins"][pin][1] for pin in outputs):
            COMBINATIONAL.add(master)
    base.link(cells)
    patched.link(cells)
    if base.inputs != patched.inputs or base.outputs != patched.outputs:
        raise EcoError("the patch changes the ports")

    base_cones = Cones(base, cells)
    patched_cones = Cones(patched, cells)
    base_sinks = dict(base.sinks)
    patched_sinks = dict(patched.sinks)
    sequential = lambda netlist: {name for name, (master, _p) in netlist.instances.items() if master not in COMBINATIONAL}
    added = sorted(sequential(patched) - sequential(base))
    removed = sorted(sequential(base) - sequential(patched))
    if removed:
        raise EcoError(f"the patch removes {len(removed)} registers or macros, such as {removed[0]}; this script only adds")

    # Equal signatures need no proof; the rest go to the solver.
    memo_base = {}
    memo_patched = {}
    changed = []
    unproved = []
    for sink in sorted(patched_sinks):
        new = patched_cones.expression(patched_sinks[sink])
        if sink not in base_sinks:
            changed.append(sink)
            continue
        old = base_cones.expression(base_sinks[sink])
        if signature(old, memo_base) != signature(new, memo_patched):
            unproved.append((sink, old, new))
    values = {}
    simulated_base = {}
    simulated_patched = {}
    differ = []
    same = []
    for sink, old, new in unproved:
        if simulate(old, values, simulated_base) != simulate(new, values, simulated_patched):
            differ.append(sink)
        else:
            same.append((sink, old, new))
    small = [(sink, old, new) for sink, old, new in same if cone_size(new) <= args.proof_gates]
    answers = prove_equal(small, args.resource_limit, args.threads, os.path.dirname(os.path.abspath(args.json))) if small else {}
    changed += differ + [sink for sink, answer in answers.items() if answer == "sat"]
    proved = sum(1 for answer in answers.values() if answer == "unsat")
    simulated_only = sorted(sink for sink, _o, _n in same if answers.get(sink, "unknown") == "unknown")
    changed.sort()

    # The cones of the changed sinks, each gate once, inputs before outputs.
    order = []
    seen = set()
    for sink in changed:
        gates_of(patched_cones.expression(patched_sinks[sink]), order, seen)

    lines = ["# Written by scripts/eco_cones.py from the two synthesized netlists; do not edit."]
    lines.append("set eco_registers {")
    for name in added:
        master, pins = patched.instances[name]
        lines.append(f"  {{{tcl_word(name)} {master} {tcl_word(pins.get('CLK', ''))}}}")
    lines.append("}")
    lines.append("set eco_gates {")
    copied = set()
    for node in order:
        _, _plain, pin, inputs, _tree, name = node
        if name in copied:
            continue
        copied.add(name)
        master, pins = patched.instances[name]
        connections = " ".join(f"{p} {tcl_word(reference(child))}" for p, child in inputs)
        lines.append(f"  {{{tcl_word(name)} {master} {pin} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_sinks {")
    for sink in changed:
        node = patched_cones.expression(patched_sinks[sink])
        lines.append(f"  {{{tcl_word(sink)} {tcl_word(reference(node))}}}")
    lines.append("}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")

    summary = {
        "registers_added": added,
        "sinks_changed": changed,
        "sinks_compared": len(patched_sinks),
        "sinks_restructured": len(unproved),
        "sinks_differ_in_simulation": len(differ),
        "sinks_proved_equal": proved,
        "sinks_equal_in_simulation_only": simulated_only,
        "gates_copied": len(copied),
        "gate_masters": sorted({patched.instances[node[5]][0] for node in order}),
    }
    with open(args.json, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"eco cones: {len(patched_sinks)} sinks compared, {len(unproved)} restructured, {len(differ)} of them differ in "
          f"{VECTOR_BITS} random cycles, {proved} proved equal, {len(simulated_only)} equal in simulation only "
          f"(cones over {args.proof_gates} gates or past {args.resource_limit} solver steps)")
    print(f"eco cones: {len(changed)} changed, {len(added)} registers added, {len(copied)} gates to copy")
    for sink in changed:
        print(f"eco cones: changed {sink}")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    try:
        main()
    except EcoError as error:
        print(f"eco cones: {error}", file=sys.stderr)
        sys.exit(1)
