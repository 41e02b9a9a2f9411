import argparse
import collections
import re
import sys
from pathlib import Path

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
FLAVOR = {"L": "LVT", "SL": "SLVT", "R": "RVT"}


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


def flavor(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return FLAVOR[match.group(1)] if match else master


def read_def(path):
    text = path.read_text()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        sys.exit("netlist check: no COMPONENTS or NETS in %s" % path)
    masters = {}
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", components.group(1), re.M):
        if not master.startswith(PHYSICAL):
            masters[plain(name)] = master
    connections = {}
    for name, pins in re.findall(r"^\s*- (\S+)((?:\s*\( [^()]* \))*)", nets.group(1), re.M):
        ends = set()
        for owner, pin in re.findall(r"\( (\S+) (\S+) \)", pins):
            ends.add(("PIN", plain(pin)) if owner == "PIN" else (plain(owner), pin))
        connections[plain(name)] = ends
    return masters, connections


def read_netlist(path):
    text = path.read_text()
    module = re.search(r"^module (\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit("netlist check: no module in %s" % path)
    body = module.group(3)
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit("netlist check: %s has assign statements, which this check does not read" % path)
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]*);", body, re.M):
        for name in names.split(","):
            name = plain(name)
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports["%s[%d]" % (name, bit)] = direction
            else:
                ports[name] = direction
    masters = {}
    nets = collections.defaultdict(set)
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+ |\w\S*)\s*\((.*?)\);", body, re.S | re.M):
        if master in ("input", "output", "inout", "wire"):
            continue
        name = plain(name)
        masters[name] = master
        for pin, concatenation, net in re.findall(r"\.(\w+)\(\s*(?:\{([^{}]*)\}|((?:\\\S+ )|[^(){}\s]*))\s*\)", pins):
            if concatenation:
                # A bus pin joined bit by bit, the most significant bit first
                bits = [plain(bit) for bit in re.findall(r"\\\S+ |[^,\s]+", concatenation)]
                for index, bit in enumerate(bits):
                    nets[bit].add((name, "%s[%d]" % (pin, len(bits) - 1 - index)))
            elif net:
                nets[plain(net)].add((name, pin))
    for port in ports:
        if port in nets:
            nets[port].add(("PIN", port))
    return module.group(1), ports, masters, nets


def read_rtl_ports(path):
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+(\S+?),?\s*$", path.read_text(), re.M):
        if int(msb) == 0 and int(lsb) == 0:
            ports[name] = direction
        else:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports["%s[%d]" % (name, bit)] = direction
    if not ports:
        sys.exit("netlist check: no ports in %s" % path)
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--ports", required=True, type=Path)
    args = parser.parse_args()

    faults = []
    layout_masters, layout_nets = read_def(args.def_path)
    top, ports, masters, nets = read_netlist(args.netlist)
    rtl_ports = read_rtl_ports(args.ports)

    # PORTS
    if top != "rim":
        faults.append("the netlist's module is %s, not rim" % top)
    if ports != rtl_ports:
        missing = sorted(set(rtl_ports) - set(ports))
        extra = sorted(set(ports) - set(rtl_ports))
        turned = sorted(name for name in set(ports) & set(rtl_ports) if ports[name] != rtl_ports[name])
        faults.append("ports differ from the RTL: missing %s, extra %s, other direction %s" % (missing[:5], extra[:5], turned[:5]))

    # INSTANCES AND VT MIX
    missing = sorted(set(layout_masters) - set(masters))
    extra = sorted(set(masters) - set(layout_masters))
    swapped = sorted(name for name in set(masters) & set(layout_masters) if masters[name] != layout_masters[name])
    for label, names in (("missing from the netlist", missing), ("not in the layout", extra), ("of another cell than in the layout", swapped)):
        if names:
            faults.append("%d instances %s: %s" % (len(names), label, ", ".join(names[:5])))
    ours = collections.Counter(flavor(master) for master in masters.values())
    theirs = collections.Counter(flavor(master) for master in layout_masters.values())
    total = sum(ours[name] for name in FLAVOR.values())
    print("netlist check: %d instances, %d standard cells: %s" % (
        len(masters), total, ", ".join("%s %d (%.1f%%)" % (name, ours[name], 100.0 * ours[name] / max(total, 1)) for name in FLAVOR.values())))
    for name in sorted(set(ours) | set(theirs)):
        if ours[name] != theirs[name]:
            faults.append("%s: %d in the netlist, %d in the layout" % (name, ours[name], theirs[name]))

    # CONNECTIONS
    # Nets are compared by the pins they join, so that a renamed net is no fault but a cut one is.
    ours = {frozenset(ends) for ends in nets.values() if len(ends) > 1}
    theirs = {frozenset(ends) for ends in layout_nets.values() if len(ends) > 1}
    only_ours = ours - theirs
    only_theirs = theirs - ours
    print("netlist check: %d nets with two or more pins, %d in the layout" % (len(ours), len(theirs)))
    if only_ours or only_theirs:
        named = {frozenset(ends): name for name, ends in layout_nets.items()}
        example = ", ".join(named.get(ends, "?") for ends in list(only_theirs)[:5])
        faults.append("%d nets of the layout are not joined so in the netlist (%s), and %d nets of the netlist not in the layout" % (
            len(only_theirs), example, len(only_ours)))

    for fault in faults:
        print("netlist check: %s" % fault)
    if faults:
        print("netlist check: FAIL, %d faults" % len(faults))
        sys.exit(1)
    print("netlist check: PASS")


if __name__ == "__main__":
    main()
