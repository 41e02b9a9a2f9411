import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

# Plain SDC: the commands an SoC team's timer reads, without variables, procedures or sourced files
COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_propagated_clock", "set_timing_derate", "set_case_analysis", "set_driving_cell", "set_load",
    "set_input_delay", "set_output_delay", "set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
    "set_clock_groups", "set_disable_timing", "set_max_transition", "set_max_capacitance", "set_max_fanout",
    "set_units", "set_operating_conditions", "set_input_transition",
}
QUERY = re.compile(r"\[(get_ports|get_pins|get_cells|get_nets|get_clocks|get_lib_cells|get_lib_pins|all_inputs|all_outputs|all_clocks|all_registers)( [^\[\]]*| \{[^{}]*\})?\]")

TOLERANCE_PS = 1.0

# Sign-off's setup figure at the slow corner and its hold figure at the fast one, for each mode
JUDGED = (("func", "slow", "setup", "SS"), ("func", "fast", "hold", "FF"),
          ("shift", "slow", "setup", "SS"), ("shift", "fast", "hold", "FF"))


def text_check(paths):
    faults = []
    for path in paths:
        lines = path.read_text().split("\n")
        if not lines[0].startswith("# Written by make views"):
            faults.append("%s:1: no line that names the target and sources that wrote it" % path)
        commands = 0
        for number, line in enumerate(lines, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            word = stripped.split()[0]
            bare = QUERY.sub("", stripped)
            if word not in COMMANDS:
                faults.append("%s:%d: %s is no plain SDC command" % (path, number, word))
            elif re.search(r"[\[\]$;]", bare) or "{*}" in bare:
                faults.append("%s:%d: a substitution or a query that the timer alone cannot read: %s" % (path, number, stripped))
            else:
                commands += 1
        if not commands:
            faults.append("%s: no command" % path)
        print("sdc check: %s, %d commands" % (path, commands))
    return faults


def read_result(path):
    values = {}
    notes = []
    if not path.exists():
        return None, ["no result %s" % path]
    for line in path.read_text().split("\n"):
        fields = line.split("\t")
        if fields[0] in ("setup_ps", "hold_ps"):
            values[fields[0][:-3]] = float(fields[1])
        elif fields[0] == "check_setup":
            notes.append(fields[1])
        elif line.strip():
            return None, ["unread line in %s: %s" % (path, line)]
    if set(values) != {"setup", "hold"}:
        return None, ["%s lacks setup or hold" % path]
    return values, notes


def compare(report_path, def_path, results, kit_results):
    faults = []
    if not report_path.exists():
        return ["no sign-off report %s" % report_path]
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    digest = hashlib.sha256(def_path.read_bytes()).hexdigest()
    timed = report.get("inputs", {}).get(str(def_path))
    if timed != digest:
        faults.append("the sign-off report timed %s with digest %s, the layout now has %s" % (def_path, timed, digest))
    if report.get("checks", {}).get("slack", {}).get("status") != "pass":
        faults.append("the sign-off report's slack check did not pass")

    print("%-6s %-5s %-6s %12s %12s %9s" % ("mode", "corner", "check", "views (ps)", "sign-off", "gap (ps)"))
    for mode, corner, kind, tag in JUDGED:
        key = "%s_slack_%s_%s_ns" % (kind, mode, tag)
        values, notes = read_result(results / ("sdc_%s_%s.txt" % (mode, corner)))
        if values is None:
            faults.extend(notes)
            continue
        for note in notes:
            faults.append("%s at %s: check_setup: %s" % (mode, corner, note))
        if key not in figures:
            faults.append("sign-off report has no %s" % key)
            continue
        ours = values[kind]
        theirs = figures[key] * 1000.0
        gap = ours - theirs
        print("%-6s %-5s %-6s %12.3f %12.3f %9.3f" % (mode, corner, kind, ours, theirs, gap))
        if abs(gap) > TOLERANCE_PS:
            faults.append("%s %s at %s: %.3f ps against sign-off's %.3f ps, %.3f ps apart" % (mode, kind, corner, ours, theirs, gap))

    # The kit's own clock-gate views, not judged: they stop the rising clock at every gate in shift.
    for mode, corner, kind, tag in JUDGED:
        path = kit_results / ("sdc_%s_%s.txt" % (mode, corner))
        if mode != "shift" or not path.exists():
            continue
        values, notes = read_result(path)
        if values is None:
            faults.extend(notes)
            continue
        unconstrained = [note for note in notes if "unconstrained endpoints" in note]
        print("not judged: %s %s at %s with the kit's clock-gate views %.3f ps; %s" % (
            mode, kind, corner, values[kind], unconstrained[0] if unconstrained else "check_setup clean"))
    return faults


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="step", required=True)
    text = sub.add_parser("text")
    text.add_argument("sdc", nargs="+", type=Path)
    timing = sub.add_parser("compare")
    timing.add_argument("--report", required=True, type=Path)
    timing.add_argument("--def", dest="def_path", required=True, type=Path)
    timing.add_argument("--results", required=True, type=Path)
    timing.add_argument("--kit-results", required=True, type=Path)
    args = parser.parse_args()

    if args.step == "text":
        faults = text_check(args.sdc)
    else:
        faults = compare(args.report, args.def_path, args.results, args.kit_results)
    for fault in faults:
        print("sdc check: %s" % fault)
    if faults:
        print("sdc check: FAIL, %d faults" % len(faults))
        sys.exit(1)
    print("sdc check: PASS")


if __name__ == "__main__":
    main()
