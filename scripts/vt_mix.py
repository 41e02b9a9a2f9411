import argparse
import collections
import re
import sys
from pathlib import Path

# Limits of the specification's Vt mix, as shares of the standard cells
SLVT_MAX = 0.32
RVT_MIN = 0.30

FLAVOR = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")


def role(name, master):
    if master.startswith(("SDF", "DFF", "ICG")):
        return "register or gate"
    if name.startswith(("clkbuf", "clkinv", "clkload")) or name.endswith(("_clock_buffer", "_balance")) or "_balance_" in name:
        return "clock tree"
    if name.startswith("hold"):
        return "hold"
    return "logic and repair"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--check", action="store_true", help="exit 1 when the mix misses the specification's limits")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit("vt_mix: no COMPONENTS in %s" % args.def_file)
    counts = collections.Counter()
    by_role = collections.defaultdict(collections.Counter)
    other = collections.Counter()
    for name, master in re.findall(r"^\s*- (\S+) (\S+)", section.group(1), re.M):
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if master.startswith(PHYSICAL):
            continue
        if not match:
            other[master] += 1
            continue
        flavor = FLAVOR[match.group(1)]
        counts[flavor] += 1
        by_role[role(name.replace("\\", ""), master)][flavor] += 1
    total = sum(counts.values())
    if not total:
        sys.exit("vt_mix: no standard cells")

    print("%-18s %8s %8s %8s %8s" % ("cells", "LVT", "SLVT", "RVT", "total"))
    for name in sorted(by_role):
        row = by_role[name]
        print("%-18s %8d %8d %8d %8d" % (name, row["LVT"], row["SLVT"], row["RVT"], sum(row.values())))
    print("%-18s %8d %8d %8d %8d" % ("all", counts["LVT"], counts["SLVT"], counts["RVT"], total))
    shares = {flavor: counts[flavor] / total for flavor in ("LVT", "SLVT", "RVT")}
    print("%-18s %7.1f%% %7.1f%% %7.1f%%" % ("share", 100 * shares["LVT"], 100 * shares["SLVT"], 100 * shares["RVT"]))
    if other:
        print("not counted (no Vt flavor): %s" % ", ".join("%s %d" % item for item in sorted(other.items())))

    slvt_ok = shares["SLVT"] <= SLVT_MAX
    rvt_ok = shares["RVT"] >= RVT_MIN
    print("%s  SLVT %.1f%% (at most %.0f%%)" % ("PASS" if slvt_ok else "FAIL", 100 * shares["SLVT"], 100 * SLVT_MAX))
    print("%s  RVT %.1f%% (at least %.0f%%)" % ("PASS" if rvt_ok else "FAIL", 100 * shares["RVT"], 100 * RVT_MIN))
    if args.check and not (slvt_ok and rvt_ok):
        sys.exit(1)


if __name__ == "__main__":
    main()
