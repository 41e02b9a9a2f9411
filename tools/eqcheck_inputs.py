import argparse
import re
import sys

GATE = re.compile(r"^ (AO21x\d+_ASAP7_75t_\w+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")


# The output port becomes a wire of the top.
def remove_port(text, port):
    header_end = text.index(";") + 1
    header = text[:header_end]
    listed = re.compile(r",\s*" + re.escape(port) + r"(?=\s*[,)])")
    header, count = listed.subn("", header)
    if count != 1:
        raise ValueError(f"port {port} is not in the module header")
    declaration = re.compile(r"^(\s*)output(\s+\[[^\]]+\])?\s+" + re.escape(port) + r";", re.M)
    body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {port};",
                                   text[header_end:], count=1)
    if count != 1:
        raise ValueError(f"no output declaration of {port}")
    return header + body


# A1 & A2 | B becomes B & A2 | A1 in the first AO21 gate under prefix.
def swap_inputs(text, prefix):
    for match in GATE.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        if not name.startswith(prefix):
            continue
        pins = dict(PIN.findall(match.group(3)))
        if "A1" not in pins or "B" not in pins or pins["A1"].strip() == pins["B"].strip():
            continue
        connections = match.group(3)
        swapped = PIN.sub(lambda pin: f".{pin.group(1)}({swap_net(pin, pins)})", connections)
        start, end = match.span(3)
        print(f"fault: inputs A1 ({pins['A1'].strip()}) and B ({pins['B'].strip()}) of {match.group(1)} {name} swapped")
        return text[:start] + swapped + text[end:]
    raise ValueError(f"no AO21 gate with two different inputs under {prefix}")


def swap_net(pin, pins):
    if pin.group(1) == "A1":
        return pins["B"]
    if pin.group(1) == "B":
        return pins["A1"]
    return pin.group(2)


def command_netlist(args):
    text = open(args.netlist).read()
    for port in args.remove_port:
        text = remove_port(text, port)
    if args.swap_under:
        text = swap_inputs(text, args.swap_under)
    with open(args.out, "w") as out:
        out.write(text)


def quoted(values):
    return "[" + ", ".join(f"'{value}'" for value in values) + "]"


def command_job(args):
    lines = [
        "input_paths:",
        f"  - {quoted([args.reference, args.boxes])}",
        f"  - {quoted([args.netlist, args.boxes])}",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.lib)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        "control_rule: off",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in
                                   (item.split("=") for item in args.constant)) + "}",
        "reset: {" + ", ".join(f"{name}: {value}" for name, value in
                               (item.split("=") for item in args.reset)) + "}",
        f"reset_cycles: {args.reset_cycles}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if args.hints:
        lines.append(f"hints: {quoted(args.hints)}")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist")
    netlist.add_argument("netlist")
    netlist.add_argument("--remove-port", action="append", default=[])
    netlist.add_argument("--swap-under", help="swap two inputs of one gate whose name starts so")
    netlist.add_argument("--out", required=True)

    job = commands.add_parser("job")
    job.add_argument("--top", required=True)
    job.add_argument("--reference", required=True)
    job.add_argument("--boxes", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--lib", action="append", required=True)
    job.add_argument("--clock", action="append", required=True)
    job.add_argument("--constant", action="append", default=[])
    job.add_argument("--reset", action="append", default=[])
    job.add_argument("--reset-cycles", type=int, default=16)
    job.add_argument("--hints", action="append", default=[])
    job.add_argument("--budget", type=int, required=True)
    job.add_argument("--threads", type=int, default=4)
    job.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        if args.command == "netlist":
            command_netlist(args)
        else:
            command_job(args)
    except ValueError as error:
        sys.exit(f"eqcheck inputs: {error}")


if __name__ == "__main__":
    main()
