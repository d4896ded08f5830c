#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eqcheck_differences.py
# Compare points that differ, from an eqcheck report
# ------------------------------------------------------------------------------

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a register-by-register job")
    parser.add_argument("output", help="one compare point a line, as the golden names it")
    args = parser.parse_args()

    try:
        with open(args.report) as stream:
            report = json.load(stream)
        verdict = report["verdict"]
        comparison = report["comparison"]
        points = [item["golden"] for item in comparison["differences"]]
        found = comparison["differences_found"]
        truncated = comparison["differences_truncated"]
        undecided = report["diagnosis"]["undecided"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL  cannot read {args.report}: {error}")
        return 1

    # Only a complete list of decided differences can name the cones to patch.
    problems = []
    if verdict != "NOT-EQUIVALENT":
        problems.append(f"verdict {verdict}, where a difference was expected")
    if truncated or found != len(points):
        problems.append(f"{len(points)} of {found} differences listed")
    if undecided:
        problems.append(f"{undecided} points undecided")
    if len(set(points)) != len(points):
        problems.append("a point is listed twice")
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        return 1

    with open(args.output, "w") as stream:
        stream.write("".join(f"{point}\n" for point in sorted(points)))
    print(f"{len(points)} compare points differ, listed in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
