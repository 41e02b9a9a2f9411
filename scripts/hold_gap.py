import argparse
import re
import sys

ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)\s*$")
PORT = re.compile(r"^(\S+) \((input|output)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)\s*$")
GROUP = re.compile(r"^min_delay/hold group (\S+)$")
SKIPPED = re.compile(r"^(\s*|-+|\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack)$")


# Endpoint slacks of a 'report_checks -format end' report. Every line is a group title, a table
# head or an endpoint; anything else stops the script.
def read_report(path):
    slacks = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            match = ENDPOINT.match(line) or PORT.match(line)
            if match:
                name = match.group(1)
                slack = float(match.groups()[-2])
                if name in slacks:
                    slacks[name] = min(slacks[name], slack)
                else:
                    slacks[name] = slack
            elif not (GROUP.match(line) or SKIPPED.match(line)):
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
    if not slacks:
        raise ValueError(f"{path}: no endpoints")
    return slacks


def percentile(values, fraction):
    values = sorted(values)
    index = min(len(values) - 1, max(0, int(round(fraction * (len(values) - 1)))))
    return values[index]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--extracted", required=True, help="hold report of the extracted final layout")
    parser.add_argument("estimates", nargs="+", metavar="NAME=REPORT", help="hold reports of the flow's estimates")
    parser.add_argument("--near", type=float, default=20.0, help="estimated slack below which an endpoint counts as near")
    parser.add_argument("--margin", type=float, required=True, help="the hold margin that the repair kept")
    args = parser.parse_args()

    extracted = read_report(args.extracted)
    print(f"{len(extracted)} endpoints timed on the extracted layout, worst hold {min(extracted.values()):.3f} ps")
    print()
    print(f"{'estimate':<14}{'joined':>8}{'near':>7}{'min':>9}{'0.1%':>9}{'1%':>9}{'median':>9}{'max':>9}"
          f"{'near min':>10}{'near max':>10}")
    failed = False
    for entry in args.estimates:
        name, _, path = entry.partition("=")
        estimate = read_report(path)
        missing = set(extracted) ^ set(estimate)
        if missing:
            print(f"{name}: {len(missing)} endpoints are timed in one report only, such as {sorted(missing)[0]}")
            failed = True
            continue
        gaps = [extracted[pin] - estimate[pin] for pin in extracted]
        near = [extracted[pin] - estimate[pin] for pin in extracted if estimate[pin] < args.near]
        near_range = f"{min(near):>10.2f}{max(near):>10.2f}" if near else f"{'-':>10}{'-':>10}"
        print(f"{name:<14}{len(gaps):>8}{len(near):>7}{min(gaps):>9.2f}{percentile(gaps, 0.001):>9.2f}"
              f"{percentile(gaps, 0.01):>9.2f}{percentile(gaps, 0.5):>9.2f}{max(gaps):>9.2f}{near_range}")
        worst = sorted((extracted[pin] - estimate[pin], pin) for pin in extracted if estimate[pin] < args.near)[:5]
        for gap, pin in worst:
            print(f"  {pin}: estimate {estimate[pin]:.2f}, extracted {extracted[pin]:.2f}, gap {gap:+.2f}")
    print()
    print("gap = extracted minus estimated hold slack (ps); near = estimated slack under "
          f"{args.near:g} ps; margin in use {args.margin:g} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ValueError as error:
        print(f"hold gap: {error}", file=sys.stderr)
        sys.exit(1)
