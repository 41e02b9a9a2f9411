import argparse
import json
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

VIEWS = ["rim.gds", "rim.lef", "rim.v", "rim_func.sdc", "rim_shift.sdc"] + \
        ["rim_%s.%s" % (corner, kind) for corner in ("slow", "typical", "fast") for kind in ("lib", "spef")]


def replace_once(text, old, new, what):
    if text.count(old) < 1:
        sys.exit("faults: %s not found" % what)
    return text.replace(old, new, 1)


def lef_moved_pin(folder, sources):
    path = folder / "rim.lef"
    text = path.read_text()
    block = re.search(r"  PIN s_smp_tdata\[0\]\n.*?  END s_smp_tdata\[0\]\n", text, re.S)
    rect = re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", block.group(0))
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    moved = "RECT %g %g %g %g ;" % (x0, y0 + 1.0, x1, y1 + 1.0)
    path.write_text(text.replace(block.group(0), block.group(0).replace(rect.group(0), moved)))
    return "s_smp_tdata[0] moved 1 um north along the west edge"


def lef_keepout(folder, sources):
    path = folder / "rim.lef"
    text = replace_once(path.read_text(), "    LAYER M3 ;\n", "    LAYER M3 ;\n      RECT 150 100 152 102 ;\n", "the M3 obstructions")
    path.write_text(text)
    return "an M3 obstruction of 2 x 2 um in the north-east keep-out"


def liberty_missing_arc(folder, sources):
    path = folder / "rim_slow.lib"
    text = path.read_text()
    start = text.index('pin("s_smp_tdata[5]") {')
    arc = text.index("timing_type : setup_rising;", start)
    group = text.rindex("timing() {", start, arc)
    depth = 0
    for end in range(group, len(text)):
        depth += {"{": 1, "}": -1}.get(text[end], 0)
        if depth == 0 and text[end] == "}":
            break
    path.write_text(text[:group] + text[end + 1:])
    return "the setup arc of s_smp_tdata[5] taken out of the slow model"


def spef_cut_net(folder, sources):
    path = folder / "rim_slow.spef"
    text = path.read_text()
    for block in re.finditer(r"^\*D_NET (\S+) .*?^\*END", text, re.S | re.M):
        body = block.group(0)
        resistors = re.findall(r"^\d+ \S+ \S+ \S+ ?$", body.split("*RES")[-1], re.M)
        if body.count("\n*I ") >= 2 and len(resistors) >= 3:
            cut = body.replace(resistors[-1] + "\n", "", 1)
            path.write_text(text[:block.start()] + cut + text[block.end():])
            return "resistor '%s' of net %s taken out of the slow SPEF" % (resistors[-1].strip(), block.group(1))
    sys.exit("faults: no net with three resistors and two instance pins")


def netlist_cut_net(folder, sources):
    path = folder / "rim.v"
    text = path.read_text()
    match = re.search(r"\.SI\((\\\S+ )\)", text)
    path.write_text(text[:match.start()] + ".SI(views_cut_net)" + text[match.end():])
    return "one scan input moved from net %s to a net of its own" % match.group(1).strip()


def netlist_vt(folder, sources):
    path = folder / "rim.v"
    text = path.read_text()
    match = re.search(r"^ (BUFx2_ASAP7_75t)_R ", text, re.M)
    path.write_text(text[:match.start()] + " %s_L " % match.group(1) + text[match.end():])
    return "one BUFx2 from RVT to LVT"


def sdc_sources_script(folder, sources):
    shutil.copyfile(sources["func_sdc"], folder / "rim_func.sdc")
    return "the project's functional constraints, which source the sign-off command's script, as the hand-off SDC"


def sdc_setup_gap(folder, sources):
    path = folder / "rim_func.sdc"
    path.write_text(replace_once(path.read_text(), "set_clock_uncertainty -setup 27 ", "set_clock_uncertainty -setup 29 ", "the setup uncertainty"))
    return "the setup uncertainty of both clocks 29 ps instead of 27"


def sdc_missing_figure(folder, sources):
    report = json.loads(sources["report"].read_text())
    del report["figures"]["hold_slack_shift_FF_ns"]
    (folder / "report.json").write_text(json.dumps(report))
    return "sign-off's report without its shift hold figure at FF"


def gds_missing_cell(folder, sources):
    import klayout.db as db
    layout = db.Layout()
    layout.read(str(folder / "rim.gds"))
    layout.delete_cell(layout.cell("BUFx2_ASAP7_75t_R").cell_index())
    layout.write(str(folder / "rim.gds"))
    return "the cell BUFx2_ASAP7_75t_R and its instances taken out of the GDS"


# name: (planting, the view it changes, check target, the line that the check must print, make variables)
FAULTS = {
    "lef-moved-pin": (lef_moved_pin, "rim.lef", "views-check-lef", r"^lef check: pin s_smp_tdata\[0\] at .*the layout has"),
    "lef-keepout": (lef_keepout, "rim.lef", "views-check-lef", r"^lef check: obstruction on M3 at .* lies in the keep-out"),
    "liberty-missing-arc": (liberty_missing_arc, "rim_slow.lib", "views-check-liberty",
                            r"^liberty check: port s_smp_tdata\[5\] has no setup hold arcs"),
    "spef-cut-net": (spef_cut_net, "rim_slow.spef", "views-check-spef", r"^spef check: 1 nets whose resistors leave a pin apart"),
    "netlist-cut-net": (netlist_cut_net, "rim.v", "views-check-netlist",
                        r"^netlist check: 1 nets of the layout are not joined so in the netlist"),
    "netlist-vt": (netlist_vt, "rim.v", "views-check-netlist", r"^netlist check: RVT: \d+ in the netlist, \d+ in the layout"),
    "sdc-sources-script": (sdc_sources_script, "rim_func.sdc", "views-check-sdc",
                           r"^sdc check: .*rim_func.sdc:\d+: source is no plain SDC command"),
    "sdc-setup-gap": (sdc_setup_gap, "rim_func.sdc", "views-check-sdc", r"^sdc check: func setup at slow: .* apart"),
    "sdc-missing-figure": (sdc_missing_figure, None, "views-check-sdc", r"^sdc check: sign-off report has no hold_slack_shift_FF_ns",
                           "VIEWS_SIGNOFF_REPORT={folder}/report.json"),
    "gds-missing-cell": (gds_missing_cell, "rim.gds", "views-check-gds", r"^gds check: no cell BUFx2_ASAP7_75t_R"),
}


def plant(name, good, folder, sources):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    planting, changed = FAULTS[name][:2]
    for view in VIEWS:
        if view == changed:
            shutil.copyfile(good / view, folder / view)
        else:
            (folder / view).symlink_to((good / view).resolve())
    return planting(folder, sources)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--good", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--make", required=True)
    parser.add_argument("--func-sdc", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()

    names = args.names or list(FAULTS)
    unknown = [name for name in names if name not in FAULTS]
    if unknown:
        sys.exit("faults: no fault %s; the faults are %s" % (", ".join(unknown), ", ".join(FAULTS)))
    missed = []
    for name in names:
        folder = args.out / name
        change = plant(name, args.good, folder, {"func_sdc": args.func_sdc, "report": args.report})
        target, expected = FAULTS[name][2:4]
        settings = [setting.format(folder=folder) for setting in FAULTS[name][4:]]
        command = shlex.split(args.make) + [target, "VIEWS_CHECK_DIR=%s" % folder] + settings
        run = subprocess.run(command, capture_output=True, text=True)
        output = run.stdout + run.stderr
        (folder / "check.log").write_text(output)
        lines = [line for line in output.split("\n") if re.search(expected, line)]
        if run.returncode != 0 and lines:
            print("fault %s: %s; make %s fails with: %s" % (name, change, target, lines[0]))
        else:
            missed.append(name)
            print("fault %s: %s; make %s %s (exit %d), log %s" % (
                name, change, target, "did not print the expected line" if run.returncode else "passed", run.returncode, folder / "check.log"))
    if missed:
        print("faults: %d of %d not caught: %s" % (len(missed), len(names), ", ".join(missed)))
        sys.exit(1)
    print("faults: all %d caught" % len(names))


if __name__ == "__main__":
    main()
