#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# path_classes.py
# Classes of the worst setup paths in timing reports
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

# First match wins, tried on the startpoint and then on the endpoint
CLASSES = [
    ("register port",       r"^reg_|\.u_regs\.|^u_spine\.u_regs|reg_clk"),
    ("north inputs",        r"^sc_|^north_|\.u_input\.|^u_input\."),
    ("report transport",    r"^rpt_|u_report\.|u_transport|u_capture|\.rpt_"),
    ("SRAM access",         r"u_mem|u_ram|u_sram|fakeregfile|fakeram|\.mem_|_ram\b"),
    ("running-sum loop",    r"u_running_sum\."),
    ("fit datapath",        r"u_fit\.|u_fmul|u_fadd|u_fdiv"),
    ("output conversion",   r"u_output\.|^south_"),
    ("correlator, metric",  r"u_correlator\.|u_metric\.|u_delay_line\.|u_product_history\."),
    ("peak and refinement", r"u_peak\.|u_refine\."),
]


def parse(paths_file):
    """Startpoint, endpoint and slack of every path in one report."""
    paths = []
    start = end = None
    with open(paths_file) as stream:
        for line in stream:
            if line.startswith("Startpoint:"):
                start, end = line.split()[1], None
            elif line.startswith("Endpoint:"):
                end = line.split()[1]
            elif re.search(r"slack \((MET|VIOLATED)\)", line):
                if start is None or end is None:
                    sys.exit(f"{paths_file}: a slack line without its start and end points")
                paths.append((float(line.split()[0]), start, end))
                start = end = None
    return paths


def classify(start, end):
    for point in (start, end):
        for name, pattern in CLASSES:
            if re.search(pattern, point):
                return name
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="setup path reports of one level and stage")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--label", default="")
    parser.add_argument("--list", action="store_true", help="print each path with its class")
    args = parser.parse_args()

    paths = []
    for report in args.reports:
        found = parse(report)
        if not found:
            sys.exit(f"{report}: no path found")
        paths += found

    # The reset bound is a separate group with hundreds of ps to spare.
    paths = [path for path in paths if not path[1].endswith("rst_n")]
    worst = sorted(paths)[:args.count]
    if len(worst) < args.count:
        sys.exit(f"only {len(worst)} paths in the reports, {args.count} asked for")

    classes = Counter(classify(start, end) for _, start, end in worst)
    if args.list:
        for slack, start, end in worst:
            print(f"{slack:8.1f}  {classify(start, end):20s}  {start} -> {end}")
    summary = ", ".join(f"{name} {count}" for name, count in classes.most_common())
    print(f"{args.label}worst {args.count} from {worst[0][0]:.1f} to {worst[-1][0]:.1f} ps: {summary}")


if __name__ == "__main__":
    main()
