import argparse
import fnmatch
import json
import os
import sys

import eco_cones
from eco_cones import Cones, EcoError, Netlist, plain_master, prove_equal, read_liberty, signature, simulate

# PATCH
# One statement a line, words separated by blanks, '#' starts a comment:
#   flop NAME TYPE REGISTER     a spare flop that takes the patched netlist's REGISTER
#   gate NAME TYPE PIN=REF ...  a spare gate with every input connected
#   move INSTANCE/PIN REF       an input pin of the base netlist, or a spare flop's D, that moves
#                               onto REF
#   budget CELLS                the most spare cells that the change may take
# REF is NAME/PIN of the patch, INSTANCE/PIN of the base netlist, or low or high.


def read_patch(path):
    patch = {"flops": {}, "gates": {}, "order": [], "moves": [], "budget": None}
    for number, line in enumerate(open(path), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        kind = words[0]
        if kind == "flop" and len(words) == 4:
            name, cell_type, register = words[1:]
            patch["flops"][name] = {"type": cell_type, "register": register, "where": where}
        elif kind == "gate" and len(words) >= 4:
            name, cell_type = words[1:3]
            inputs = {}
            for word in words[3:]:
                pin, separator, reference = word.partition("=")
                if not separator or not reference or pin in inputs:
                    raise EcoError(f"{where}: cannot read connection {word}")
                inputs[pin] = reference
            patch["gates"][name] = {"type": cell_type, "inputs": inputs, "where": where}
        elif kind == "move" and len(words) == 3:
            patch["moves"].append((words[1], words[2], where))
            continue
        elif kind == "budget" and len(words) == 2 and words[1].isdigit():
            patch["budget"] = int(words[1])
            continue
        else:
            raise EcoError(f"{where}: cannot read '{line.strip()}'")
        if name in patch["order"]:
            raise EcoError(f"{where}: {name} is named twice")
        patch["order"].append(name)
    if patch["budget"] is None:
        raise EcoError(f"{path} sets no budget")
    if not patch["moves"]:
        raise EcoError(f"{path} moves no pin")
    return patch


def read_record(path):
    rows = []
    with open(path) as record:
        header = record.readline().rstrip("\n").split("\t")
        for line in record:
            rows.append(dict(zip(header, line.rstrip("\n").split("\t"))))
    for column in ("instance", "master", "clock"):
        if rows and column not in rows[0]:
            raise EcoError(f"{path} has no column {column}")
    if not rows:
        raise EcoError(f"{path} lists no spare")
    return rows


def split_reference(reference):
    instance, separator, pin = reference.rpartition("/")
    if not separator or not instance or not pin:
        raise EcoError(f"cannot read reference {reference}")
    return instance, pin


# PATCHED BASE
class PatchedBase:
    def __init__(self, base, patch, masters, cells, clocks):
        self.base = base
        self.patch = patch
        self.cells = cells
        self.outputs = {}
        self.moved = {}
        for name in patch["order"]:
            if name in base.instances:
                raise EcoError(f"patch name {name} is an instance of the base netlist")
        for flop in patch["flops"].values():
            if flop["register"] in base.instances:
                raise EcoError(f"{flop['where']}: the base netlist has a register {flop['register']} already")

        # Patch cells: flops take the register's name, so that the proof pairs their outputs.
        for name in patch["order"]:
            entry = patch["flops"].get(name) or patch["gates"][name]
            master = masters[entry["type"]]
            pins = {}
            for pin, (direction, _function) in cells[master]["pins"].items():
                if direction == "output":
                    pins[pin] = f"eco:{name}/{pin}"
                    self.outputs[(name, pin)] = pins[pin]
            if name in patch["flops"]:
                pins["CLK"] = clocks[name]
                instance = patch["flops"][name]["register"]
            else:
                instance = name
            base.instances[instance] = (master, pins)
            entry["instance"] = instance

        for name, gate in patch["gates"].items():
            master = masters[gate["type"]]
            wanted = {pin for pin, (direction, _f) in cells[master]["pins"].items() if direction != "output"}
            if set(gate["inputs"]) != wanted:
                raise EcoError(f"{gate['where']}: {gate['type']} has inputs {' '.join(sorted(wanted))}, "
                               f"the patch connects {' '.join(sorted(gate['inputs']))}")
            pins = base.instances[name][1]
            for pin, reference in gate["inputs"].items():
                pins[pin] = self.resolve(reference, gate["where"])

        for target, reference, where in patch["moves"]:
            instance, pin = split_reference(target)
            if instance in patch["gates"]:
                raise EcoError(f"{where}: {target} is a gate of the patch, whose inputs the gate line names")
            if instance in patch["flops"]:
                instance = patch["flops"][instance]["instance"]
            elif instance not in base.instances:
                raise EcoError(f"{where}: the base netlist has no instance {instance}")
            master, pins = base.instances[instance]
            if pin not in cells[master]["pins"] or cells[master]["pins"][pin][0] == "output":
                raise EcoError(f"{where}: {master} has no input {pin}")
            if f"{instance}/{pin}" in self.moved:
                raise EcoError(f"{where}: {target} moves twice")
            self.moved[f"{instance}/{pin}"] = pins.get(pin)
            pins[pin] = self.resolve(reference, where)

        read = {net for _master, pins in base.instances.values() for net in pins.values()}
        for (name, pin), net in self.outputs.items():
            if name in patch["gates"] and net not in read:
                raise EcoError(f"{patch['gates'][name]['where']}: the output of {name} drives nothing")
        for name, flop in patch["flops"].items():
            if f"{flop['instance']}/D" not in self.moved:
                raise EcoError(f"{flop['where']}: no move connects the D pin of {name}")
        base.link(cells)

        # Register inputs, memory inputs and outputs that the patch reaches through logic.
        loads = {}
        for instance, (master, pins) in base.instances.items():
            for pin, net in pins.items():
                if cells[master]["pins"].get(pin.split("[")[0], ("input",))[0] != "output":
                    loads.setdefault(net, []).append((instance, pin))
        sinks = {key for key, _net in base.sinks}
        self.reached = set()
        queue = [net for net in self.outputs.values()] + [f"{key}" for key in self.moved]
        seen = set()
        while queue:
            item = queue.pop()
            if item in seen:
                continue
            seen.add(item)
            if item in self.moved:
                instance, pin = split_reference(item)
                targets = [(instance, pin)]
            else:
                targets = loads.get(item, [])
                if item in base.outputs:
                    self.reached.add(item)
            for instance, pin in targets:
                key = f"{instance}/{pin}"
                if key in sinks:
                    self.reached.add(key)
                    continue
                for output, net in base.instances[instance][1].items():
                    if cells[base.instances[instance][0]]["pins"].get(output, ("input",))[0] == "output":
                        queue.append(net)

    def resolve(self, reference, where):
        if reference == "low":
            return "1'b0"
        if reference == "high":
            return "1'b1"
        instance, pin = split_reference(reference)
        if instance in self.patch["order"]:
            if (instance, pin) not in self.outputs:
                raise EcoError(f"{where}: {instance} has no output {pin}")
            return self.outputs[(instance, pin)]
        if instance not in self.base.instances:
            raise EcoError(f"{where}: the base netlist has no instance {instance}")
        net = self.base.instances[instance][1].get(pin)
        if net is None:
            raise EcoError(f"{where}: {instance} has no connected pin {pin}")
        return net


# CLOCKS
# A spare flop sits on an ungated leaf of its clock, so the register that it takes must be clocked
# from a port through buffers and inverter pairs alone.
def register_clock(cones, netlist, register):
    if register not in netlist.instances:
        raise EcoError(f"the patched netlist has no register {register}")
    net = netlist.instances[register][1].get("CLK")
    node = cones.expression(net) if net else None
    if node is None or node[0] != "var" or not node[1].startswith("port:"):
        raise EcoError(f"{register} is not clocked straight from a clock port, so no spare flop can take it")
    return node[1][len("port:"):]


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Proves a difference patch in spare cells against the patched synthesis.")
    parser.add_argument("base", help="netlist of the base layout")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--spares", required=True, help="record of the spare cells")
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held in both netlists")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that the layout adds or rewires")
    parser.add_argument("--tcl", help="the patch for the layout scripts")
    parser.add_argument("--json", help="summary")
    parser.add_argument("--proof-gates", type=int, default=400, help="largest unpatched cone that goes to the solver")
    parser.add_argument("--resource-limit", type=int, default=10000000, help="solver steps for one cone")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--no-proof", action="store_true", help="check the patch's form, types, budget and references only")
    args = parser.parse_args()
    if not args.no_proof and not (args.tcl and args.json):
        parser.error("--tcl and --json are needed unless --no-proof")

    patch = read_patch(args.patch)
    record = read_record(args.spares)

    # SPARE TYPES
    # A patch cell's type is a spare master without its drive and Vt.
    masters = {}
    for row in record:
        masters.setdefault(plain_master(row["master"]), row["master"])
    for name in patch["order"]:
        entry = patch["flops"].get(name) or patch["gates"][name]
        if entry["type"] not in masters:
            raise EcoError(f"{entry['where']}: {entry['type']} is not a spare type ({' '.join(sorted(masters))})")
    cell_count = len(patch["order"])
    if cell_count > patch["budget"]:
        raise EcoError(f"the patch takes {cell_count} spare cells, over its budget of {patch['budget']}")

    base = Netlist(args.base)
    patched = Netlist(args.patched)
    wanted = {master for netlist in (base, patched) for master, _pins in netlist.instances.values()}
    cells = read_liberty(args.lib, wanted | set(masters.values()))
    for master, cell in cells.items():
        outputs = [pin for pin, (direction, _f) in cell["pins"].items() if direction == "output"]
        if not cell["sequential"] and outputs and all(cell["pins"][pin][1] for pin in outputs):
            eco_cones.COMBINATIONAL.add(master)
    patched.link(cells)
    patched_cones = Cones(patched, cells)
    held = {}
    for hold in args.hold:
        port, _separator, value = hold.partition("=")
        if port not in patched.inputs or value not in ("0", "1"):
            raise EcoError(f"cannot hold {hold}")
        held[port] = int(value)
        patched_cones.memo[port] = ("const", int(value))

    clocks = {}
    for name, flop in patch["flops"].items():
        if not cells[masters[flop["type"]]]["sequential"]:
            raise EcoError(f"{flop['where']}: {flop['type']} is not a flop")
        clocks[name] = register_clock(patched_cones, patched, flop["register"])

    base.link(cells)
    for port in base.inputs:
        if port not in patched.inputs:
            raise EcoError(f"the patched netlist has no input {port}")
    reached = PatchedBase(base, patch, masters, cells, clocks).reached
    if args.no_proof:
        print(f"eco difference: {cell_count} spare cells of a budget of {patch['budget']}, every reference found, "
              f"{len(reached)} inputs reached, flops on {' '.join(sorted(set(clocks.values())))}")
        return
    folder = os.path.dirname(os.path.abspath(args.json))
    base_cones = Cones(base, cells)
    for port, value in held.items():
        base_cones.memo[port] = ("const", value)

    # PATCHED INPUTS
    # Each register input that the patch reaches, and each spare flop's clock, against the patched
    # netlist's.
    base_sinks = dict(base.sinks)
    patched_sinks = dict(patched.sinks)
    pairs = []
    for key in sorted(reached | {f"{flop['instance']}/CLK" for flop in patch["flops"].values()}):
        if key not in patched_sinks:
            raise EcoError(f"the patched netlist has no register input {key}")
        pairs.append((key, base_cones.expression(base_sinks[key]), patched_cones.expression(patched_sinks[key])))
    proofs = os.path.join(folder, "patched")
    os.makedirs(proofs, exist_ok=True)
    answers = prove_equal(pairs, args.resource_limit, min(args.threads, len(pairs)), proofs)
    failed = []
    for key, _old, _new in pairs:
        verdict = {"unsat": "proved equal", "sat": "DIFFERS", "unknown": "UNDECIDED"}[answers[key]]
        print(f"eco difference: {key} {verdict}")
        if answers[key] != "unsat":
            failed.append(key)
    if failed:
        raise EcoError(f"{len(failed)} of {len(pairs)} patched inputs not proved equal")

    # OTHER INPUTS
    # Every other register input and output must keep its function, or the patch misses a change.
    # Equal structure needs no proof; restructured cones are simulated and then given to the solver.
    skipped = set(key for key, _o, _n in pairs)
    compared = []
    missing = []
    for key in sorted(patched_sinks):
        if key in skipped or any(fnmatch.fnmatchcase(key, pattern) for pattern in args.inserted):
            continue
        if key not in base_sinks:
            missing.append(key)
            continue
        compared.append(key)
    if missing:
        raise EcoError(f"the base netlist lacks {len(missing)} register inputs of the patched one, such as {missing[0]}")
    memo_base = {}
    memo_patched = {}
    restructured = []
    for key in compared:
        old = base_cones.expression(base_sinks[key])
        new = patched_cones.expression(patched_sinks[key])
        if signature(old, memo_base) != signature(new, memo_patched):
            restructured.append((key, old, new))
    values = {}
    simulated_base = {}
    simulated_patched = {}
    differ = []
    same = []
    for key, old, new in restructured:
        if simulate(old, values, simulated_base) != simulate(new, values, simulated_patched):
            differ.append(key)
        else:
            same.append((key, old, new))
    small = [(key, old, new) for key, old, new in same if eco_cones.cone_size(new) <= args.proof_gates]
    others = os.path.join(folder, "others")
    os.makedirs(others, exist_ok=True)
    other_answers = prove_equal(small, args.resource_limit, args.threads, others) if small else {}
    differ += sorted(key for key, answer in other_answers.items() if answer == "sat")
    proved = sum(1 for answer in other_answers.values() if answer == "unsat")
    simulated_only = sorted(key for key, _o, _n in same if other_answers.get(key, "unknown") == "unknown")
    print(f"eco difference: {len(compared)} other inputs compared, {len(restructured)} restructured, {proved} of them "
          f"proved equal, {len(simulated_only)} equal in {eco_cones.VECTOR_BITS} random cycles only, {len(differ)} differ")
    for key in differ:
        print(f"eco difference: {key} DIFFERS and the patch leaves it")

    summary = {
        "cells": cell_count,
        "budget": patch["budget"],
        "flops": {name: {"register": flop["register"], "clock": clocks[name]} for name, flop in patch["flops"].items()},
        "patched_inputs": {key: answers[key] for key, _o, _n in pairs},
        "other_inputs_compared": len(compared),
        "other_inputs_restructured": len(restructured),
        "other_inputs_proved": proved,
        "other_inputs_simulated_only": simulated_only,
        "other_inputs_differ": differ,
    }
    with open(args.json, "w") as out:
        json.dump(summary, out, indent=1)
    if differ:
        raise EcoError(f"the patch leaves {len(differ)} changed inputs")

    lines = [f"set eco_budget {patch['budget']}", "set eco_cells {"]
    for name in patch["order"]:
        if name in patch["flops"]:
            flop = patch["flops"][name]
            lines.append(f"  {{{name} {flop['type']} {clocks[name]} {{}}}}")
        else:
            gate = patch["gates"][name]
            connections = " ".join(f"{pin} {tcl_word(reference)}" for pin, reference in gate["inputs"].items())
            lines.append(f"  {{{name} {gate['type']} {{}} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_moves {")
    for target, reference, _where in patch["moves"]:
        lines.append(f"  {{{tcl_word(target)} {tcl_word(reference)}}}")
    lines.append("}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"eco difference: {cell_count} spare cells of a budget of {patch['budget']}, "
          f"{len(pairs)} patched inputs proved equal")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    try:
        main()
    except EcoError as error:
        print(f"eco difference: {error}", file=sys.stderr)
        sys.exit(1)
