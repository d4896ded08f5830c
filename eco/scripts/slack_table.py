#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# slack_table.py
# Setup and hold of two sign-off reports, by mode and corner
# ------------------------------------------------------------------------------

import argparse
import json
import re
import sys

KINDS = ("setup", "hold")
CORNERS = ("SS", "FF")


def slacks(path):
    with open(path) as stream:
        report = json.load(stream)
    found = {}
    for item in report["checks"]["slack"]["items"]:
        kind, mode, corner = item["name"].split("/")
        if kind in KINDS and corner in CORNERS:
            match = re.match(r"(-?[0-9.eE+-]+) ns", item["text"])
            if not match:
                raise ValueError(f"{path}: unreadable slack '{item['text']}'")
            found[(mode, kind, corner)] = 1000 * float(match.group(1))
    if not found:
        raise ValueError(f"{path}: no setup or hold slack")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    try:
        before = slacks(args.before)
        after = slacks(args.after)
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL  {error}")
        return 1
    rows = [("Mode", "Check", "Corner", "Release 1.2 (ps)", "Release 1.3 (ps)", "Change (ps)")]
    for key in sorted(set(before) | set(after)):
        old = before.get(key)
        new = after.get(key)
        change = f"{new - old:+.1f}" if old is not None and new is not None else "n/a"
        rows.append((*key, f"{old:+.1f}" if old is not None else "n/a",
                     f"{new:+.1f}" if new is not None else "n/a", change))
    widths = [max(len(row[index]) for row in rows) for index in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in rows[1:]]
    lines.append(rule)
    print("\n".join(line.rstrip() for line in lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
