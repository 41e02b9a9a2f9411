import argparse
import collections
import csv
import statistics
import sys

PORT_REACH_PS = 30.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--reach", type=float, default=PORT_REACH_PS)
    args = parser.parse_args()

    rows = []
    for path in args.tables:
        with open(path) as handle:
            rows += list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit("clock_report: no latencies read")

    groups = collections.defaultdict(list)
    for row in rows:
        groups[(row["corner"], row["clock"])].append(row)

    failed = False
    print("%-6s %-9s %6s %8s %8s %8s %7s %9s %8s" % ("corner", "clock", "flops", "min_ps", "mean_ps", "max_ps",
                                                     "skew_ps", "port_regs", "port_gap"))
    means = collections.defaultdict(dict)
    for (corner, clock), group in sorted(groups.items()):
        flops = [float(r["latency_ps"]) for r in group if r["kind"] == "flop"]
        if not flops:
            print("%-6s %-9s no registers" % (corner, clock))
            failed = True
            continue
        mean = statistics.fmean(flops)
        means[corner][clock] = mean
        ports = [(abs(float(r["latency_ps"]) - mean), r["register"]) for r in group if r["port"] == "1"]
        gap = max(ports)[0] if ports else 0.0
        print("%-6s %-9s %6d %8.1f %8.1f %8.1f %7.1f %9d %8.1f" % (corner, clock, len(flops), min(flops), mean,
                                                                 max(flops), max(flops) - min(flops), len(ports), gap))
        memories = [(r["register"], float(r["latency_ps"])) for r in group if r["kind"] == "memory"]
        for name, latency in memories:
            print("       memory %s at %.1f ps (%+.1f from the mean)" % (name, latency, latency - mean))
        if gap > args.reach:
            failed = True
            worst = max(ports)
            print("FAIL   %s %s: port register %s is %.1f ps from the mean (at most %.0f)"
                  % (corner, clock, worst[1], worst[0], args.reach))
    for corner, pair in sorted(means.items()):
        if len(pair) == 2:
            print("%-6s clk minus axil_clk mean latency: %+.1f ps" % (corner, pair["clk"] - pair["axil_clk"]))
    if failed:
        print("clock_report: FAILED")
        sys.exit(1)
    print("clock_report: passed")


if __name__ == "__main__":
    main()
