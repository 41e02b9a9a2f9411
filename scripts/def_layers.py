import argparse
import re
import sys
from collections import defaultdict

STATEMENT = re.compile(r"^\s*-\s+(\S+)(.*?);\s*$", re.S | re.M)
ROUTE_START = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b")


class LayerError(Exception):
    pass


# TECHNOLOGY
def cut_layers(paths):
    cuts = set()
    vias = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            if re.search(r"\bTYPE\s+CUT\s*;", body):
                cuts.add(name)
        for name, body in re.findall(r"^\s*VIA\s+(\S+)[^\n]*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            vias[name] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)
    if not cuts:
        raise LayerError("the LEF files define no cut layer")
    return cuts, vias


# DEF
def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\s*$", text, re.S | re.M)
    if not match:
        raise LayerError(f"no {name} section")
    return match.group(1)


class Def:
    def __init__(self, path, cuts, lef_vias):
        self.path = path
        text = open(path).read()
        self.cells = {}
        for name, body in STATEMENT.findall(section(text, "COMPONENTS")):
            self.cells[name] = " ".join(body.split())
        self.pins = {name: " ".join(body.split()) for name, body in STATEMENT.findall(section(text, "PINS"))}
        via_layers = {name: layers for name, layers in lef_vias.items()}
        vias_text = re.search(r"^VIAS\s+\d+\s*;(.*?)^END\s+VIAS\s*$", text, re.S | re.M)
        for name, body in STATEMENT.findall(vias_text.group(1) if vias_text else ""):
            layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", body)
            via_layers[name] = list(layers.groups()) if layers else re.findall(r"\+\s*RECT\s+(\S+)", body)
        self.via_cut = {}
        for name, layers in via_layers.items():
            found = [layer for layer in layers if layer in cuts]
            if len(set(found)) != 1:
                raise LayerError(f"{path}: via {name} has no single cut layer ({' '.join(layers)})")
            self.via_cut[name] = found[0]
        self.special = {name: " ".join(body.split()) for name, body in STATEMENT.findall(section(text, "SPECIALNETS"))}
        self.connections = {}
        self.nets = {}
        for name, body in STATEMENT.findall(section(text, "NETS")):
            route = ROUTE_START.search(body)
            head = body[:route.start()] if route else body
            self.connections[name] = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
            self.nets[name] = self.shapes(name, body[route.start():]) if route else {}

    # Each wire segment, patch and via of a net as a token on its layer; a via goes on its cut layer.
    def shapes(self, net, body):
        layers = defaultdict(set)
        for statement in re.split(r"\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)\b", body)[1:]:
            words = statement.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            position = 1
            last = None
            while position < len(words):
                word = words[position]
                if word == "(":
                    end = words.index(")", position)
                    values = words[position + 1:end]
                    position = end + 1
                    x = values[0] if values[0] != "*" else last[0]
                    y = values[1] if values[1] != "*" else last[1]
                    point = (x, y)
                    if last is not None:
                        layers[layer].add(("wire", last, point, tuple(values[2:])))
                    else:
                        layers[layer].add(("point", point, tuple(values[2:])))
                    last = point
                elif word == "RECT":
                    end = words.index(")", position)
                    layers[layer].add(("rect", last, tuple(words[position + 2:end])))
                    position = end + 1
                elif word in ("TAPER", "VIRTUAL"):
                    position += 1
                elif word in ("TAPERRULE", "STYLE", "MASK", "SHAPE", "+", "WIDTH") or word.isdigit():
                    position += 2 if word in ("TAPERRULE", "STYLE", "MASK", "SHAPE") else 1
                elif word in self.via_cut:
                    layers[self.via_cut[word]].add(("via", word, last))
                    position += 1
                else:
                    raise LayerError(f"{self.path}: cannot read '{word}' in the wiring of {net}")
        return layers


# COMPARISON
def length(tokens):
    total = 0
    for token in tokens:
        if token[0] == "wire":
            (x0, y0), (x1, y1) = token[1], token[2]
            total += abs(int(x1) - int(x0)) + abs(int(y1) - int(y0))
    return total


def command_compare(args):
    cuts, lef_vias = cut_layers(args.lef)
    base = Def(args.base, cuts, lef_vias)
    eco = Def(args.eco, cuts, lef_vias)
    failures = []

    for name in sorted(set(base.cells) | set(eco.cells)):
        if base.cells.get(name) != eco.cells.get(name):
            failures.append(f"cell {name}: {base.cells.get(name, 'absent')} -> {eco.cells.get(name, 'absent')}")
    for name in sorted(set(base.pins) | set(eco.pins)):
        if base.pins.get(name) != eco.pins.get(name):
            failures.append(f"pin {name} changed")
    for name in sorted(set(base.special) | set(eco.special)):
        if base.special.get(name) != eco.special.get(name):
            failures.append(f"special net {name} changed")

    changed_layers = defaultdict(lambda: [0, 0, 0])
    rerouted = []
    rewired = []
    for name in sorted(set(base.nets) | set(eco.nets)):
        if base.connections.get(name) != eco.connections.get(name):
            rewired.append(name)
        old = base.nets.get(name, {})
        new = eco.nets.get(name, {})
        moved = False
        for layer in set(old) | set(new):
            removed = old.get(layer, set()) - new.get(layer, set())
            added = new.get(layer, set()) - old.get(layer, set())
            if removed or added:
                moved = True
                entry = changed_layers[layer]
                entry[0] += 1
                entry[1] += length(removed)
                entry[2] += length(added)
        if moved:
            rerouted.append(name)
    for layer in args.power_layers:
        if layer in changed_layers:
            failures.append(f"layer {layer} holds power only, and {changed_layers[layer][0]} signal nets changed on it")

    dbu = args.dbu
    lines = ["layer\tnets_changed\twire_removed_um\twire_added_um"]
    for layer in sorted(changed_layers, key=lambda name: (int(re.sub(r"\D", "", name) or 0), name)):
        count, removed, added = changed_layers[layer]
        lines.append(f"{layer}\t{count}\t{removed / dbu:.3f}\t{added / dbu:.3f}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n\n")
        out.write("net\tpins_changed\n")
        for name in rerouted:
            out.write(f"{name}\t{'yes' if name in rewired else 'no'}\n")
    print(f"def layers: {len(base.cells)} cells, {len(base.nets)} nets and {len(base.special)} special nets compared")
    for line in lines[1:]:
        layer, count, removed, added = line.split("\t")
        print(f"def layers: {layer} changed on {count} nets, {removed} um of wire removed, {added} um added")
    print(f"def layers: {len(rerouted)} nets rerouted, {len(rewired)} with changed pins: {' '.join(rerouted)}")
    unrouted = [name for name in rewired if name not in rerouted]
    if unrouted:
        failures.append(f"{len(unrouted)} nets changed pins but kept their wires, such as {unrouted[0]}")
    for failure in failures[:20]:
        print(f"def layers: FAIL {failure}")
    if failures:
        print(f"def layers: FAIL, {len(failures)} changes beyond signal wiring")
        return 1
    print("def layers: PASS, only signal wiring changed, on no power layer")
    return 0


# FAULT
# A copy of the ECO's DEF with the first M9 strap moved by one unit and one cell moved by a site.
def command_fault(args):
    text = open(args.eco).read()
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    strap = re.search(rf"\b{args.layer}\s+\d+\s*\+\s*SHAPE\s+STRIPE\s*\(\s*(\d+)", special.group(0))
    if not strap:
        raise LayerError(f"no {args.layer} strap in {args.eco}")
    start = special.start() + strap.start(1)
    text = text[:start] + str(int(strap.group(1)) + 1) + text[strap.end(1) + special.start():]
    cell = re.search(rf"^\s*-\s+{re.escape(args.cell)}\s+\S+.*?\(\s*(\d+)\s", text, re.M)
    if not cell:
        raise LayerError(f"no cell {args.cell} in {args.eco}")
    text = text[:cell.start(1)] + str(int(cell.group(1)) + args.site) + text[cell.end(1):]
    with open(args.out, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser(description="Compares the wiring of a base DEF and its metal-only ECO layer by layer.")
    commands = parser.add_subparsers(dest="command", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("base")
    compare.add_argument("eco")
    compare.add_argument("--lef", nargs="+", required=True, help="technology LEF with the cut layers and vias")
    compare.add_argument("--power-layers", nargs="+", required=True)
    compare.add_argument("--dbu", type=int, default=1000)
    compare.add_argument("--out", required=True)
    fault = commands.add_parser("fault")
    fault.add_argument("eco")
    fault.add_argument("--layer", default="M9")
    fault.add_argument("--cell", required=True)
    fault.add_argument("--site", type=int, default=54)
    fault.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "compare":
            return command_compare(args)
        command_fault(args)
        return 0
    except LayerError as error:
        print(f"def layers: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
