#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# handoff_manifest.py
# Hand-off manifest with checksums, and its completeness check
# ------------------------------------------------------------------------------

import argparse
import hashlib
import sys
from pathlib import Path

# Views whose figures hold at one clock period, and the grades they can name
TIMING_VIEWS = {"SDC", "Liberty", "budgets", "clock-latency"}
GRADES = {"fast", "standard", "both"}


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--entry", action="append", default=[], metavar="FILE:VIEW:GRADE:SOURCE",
                        help="a file of the folder, its view, the speed grade of a timing view (- for others) "
                             "and where it came from, with + between sources")
    parser.add_argument("--output", help="manifest to write; without it the folder is only checked")
    args = parser.parse_args()

    folder = Path(args.dir)
    failures = []
    rows = []
    for entry in args.entry:
        parts = entry.split(":", 3)
        if len(parts) != 4:
            failures.append(f"unreadable entry '{entry}'")
            continue
        name, view, grade, source = parts
        path = folder / name
        if view in TIMING_VIEWS and grade not in GRADES:
            failures.append(f"{name}: timing view of no grade ('{grade}', one of {', '.join(sorted(GRADES))})")
        elif view not in TIMING_VIEWS and grade != "-":
            failures.append(f"{name}: grade '{grade}' given to a {view} view")
        elif not path.is_file():
            failures.append(f"{name}: missing")
        elif path.stat().st_size == 0:
            failures.append(f"{name}: empty")
        else:
            rows.append((name, view, grade, source.replace("+", ", "), path.stat().st_size, checksum(path)))
    if not args.entry:
        failures.append("no expected files")

    listed = {Path(entry.split(":", 1)[0]) for entry in args.entry}
    for path in sorted(folder.rglob("*")):
        relative = path.relative_to(folder)
        if path.is_file() and relative not in listed and relative.name != "manifest.txt":
            failures.append(f"{relative}: not an expected file")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1

    if args.output:
        width = max(len(row[0]) for row in rows)
        lines = ["# Written by scripts/handoff_manifest.py. Checksums are SHA-256. A timing view's grade is the",
                 "# speed grade whose clock period it holds, or both where it serves either.",
                 f"{'file':{width}}  {'view':14}  {'grade':8}  {'bytes':>11}  {'sha256':64}  source"]
        lines += [f"{name:{width}}  {view:14}  {grade:8}  {size:11d}  {digest}  {source}"
                  for name, view, grade, source, size, digest in rows]
        Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"PASS  {len(rows)} files present and not empty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
