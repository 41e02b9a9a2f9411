import argparse
import re
import sys
from pathlib import Path

from views_check_netlist import plain, read_netlist


def find(parents, node):
    while parents.setdefault(node, node) != node:
        parents[node] = parents[parents[node]]
        node = parents[node]
    return node


def read_spef(path):
    text = path.read_text()
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text.split("*PORTS")[0], re.M))
    units = re.search(r"^\*C_UNIT (\S+) (\w+)", text, re.M)
    if not units or units.group(2) != "PF":
        sys.exit("spef check: %s gives no capacitance unit in pF" % path)
    scale = float(units.group(1))

    def resolve(node):
        owner, _, pin = node.partition(":")
        owner = plain(names.get(owner, owner))
        return (owner, pin.replace("\\", "")) if pin else ("PIN", owner)

    nets = {}
    for block in re.findall(r"^\*D_NET (.*?)^\*END", text, re.S | re.M):
        lines = block.split("\n")
        name, total = lines[0].split()
        section = ""
        ends = []
        edges = []
        for line in lines[1:]:
            fields = line.split()
            if not fields:
                continue
            if fields[0] in ("*CONN", "*CAP", "*RES"):
                section = fields[0]
            elif section == "*CONN" and fields[0] in ("*P", "*I"):
                ends.append(fields[1])
            elif section == "*RES":
                edges.append((fields[1], fields[2]))
        nets[plain(names.get(name, name))] = (ends, edges, float(total) * scale, resolve)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True, type=Path)
    parser.add_argument("--netlist", required=True, type=Path)
    args = parser.parse_args()

    faults = []
    nets = read_spef(args.spef)
    _, _, _, netlist_nets = read_netlist(args.netlist)

    # RC TREES
    # Every pin of a net must be reached through its resistors from every other pin.
    cut = []
    joined = {}
    total = 0.0
    for name, (ends, edges, capacitance, resolve) in nets.items():
        total += capacitance
        joined[name] = frozenset(resolve(end) for end in ends)
        if len(ends) < 2:
            continue
        parents = {}
        for one, other in edges:
            parents[find(parents, one)] = find(parents, other)
        if len({find(parents, end) for end in ends}) > 1:
            cut.append(name)
    if cut:
        faults.append("%d nets whose resistors leave a pin apart: %s" % (len(cut), ", ".join(cut[:5])))

    # PINS OF EACH NET
    # The nets of two or more pins must be the netlist's, pin for pin.
    ours = {ends for ends in joined.values() if len(ends) > 1}
    theirs = {frozenset(ends) for ends in netlist_nets.values() if len(ends) > 1}
    if ours != theirs:
        named = {ends: name for name, ends in netlist_nets.items()}
        missing = [named.get(ends, "?") for ends in list(theirs - ours)[:5]]
        faults.append("%d nets of the netlist have no net with the same pins in the SPEF (%s), and %d nets of the SPEF none in the netlist" % (
            len(theirs - ours), ", ".join(missing), len(ours - theirs)))

    print("spef check: %s, %d nets, %d of two or more pins, %.3f pF in all" % (args.spef, len(nets), len(ours), total))
    for fault in faults:
        print("spef check: %s" % fault)
    if faults:
        print("spef check: FAIL, %d faults" % len(faults))
        sys.exit(1)
    print("spef check: PASS")


if __name__ == "__main__":
    main()
