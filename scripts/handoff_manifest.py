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

# Layouts that a folder can be handed off from, and the outline of the views
# that serve either
OUTLINES = {"base": "the base outline", "b": "outline B"}
SHARED = "both"


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="the hand-off folder")
    parser.add_argument("--outline", required=True, choices=sorted(OUTLINES),
                        help="the outline that the folder is of")
    parser.add_argument("--entry", action="append", default=[], metavar="FILE:VIEW:GRADE:OUTLINE:SOURCE",
                        help="a file of the folder, its view, the speed grade of a timing view (- for others), "
                             f"its outline ({SHARED} where it serves either) and where it came from, "
                             "with + between sources")
    parser.add_argument("--output", help="manifest to write; without it the folder is only checked")
    args = parser.parse_args()

    folder = Path(args.dir)
    failures = []
    rows = []
    for entry in args.entry:
        parts = entry.split(":", 4)
        if len(parts) == 4:
            failures.append(f"{parts[0]}: no outline")
            continue
        if len(parts) != 5:
            failures.append(f"unreadable entry '{entry}'")
            continue
        name, view, grade, outline, source = parts
        path = folder / name
        if outline not in [*OUTLINES, SHARED]:
            failures.append(f"{name}: outline '{outline}' is not one of {', '.join([*OUTLINES, SHARED])}")
        elif outline not in (args.outline, SHARED):
            failures.append(f"{name}: a view of outline {outline} in the hand-off of outline {args.outline}")
        elif view in TIMING_VIEWS and grade not in GRADES:
            failures.append(f"{name}: timing view of no grade ('{grade}', one of {', '.join(sorted(GRADES))})")
        elif view not in TIMING_VIEWS and grade != "-":
            failures.append(f"{name}: grade '{grade}' given to a {view} view")
        elif not path.is_file():
            failures.append(f"{name}: missing")
        elif path.stat().st_size == 0:
            failures.append(f"{name}: empty")
        else:
            rows.append((name, view, grade, outline, source.replace("+", ", "), path.stat().st_size,
                         checksum(path)))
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
        lines = [f"# Hand-off views of {OUTLINES[args.outline]}.",
                 "# Written by scripts/handoff_manifest.py. Checksums are SHA-256. A timing view's grade is the",
                 "# speed grade whose clock period it holds, or both where it serves either. A view's outline is",
                 "# the layout that it is taken from or written for, or both where it serves either outline.",
                 f"{'file':{width}}  {'view':14}  {'grade':8}  {'outline':7}  {'bytes':>11}  {'sha256':64}  source"]
        lines += [f"{name:{width}}  {view:14}  {grade:8}  {outline:7}  {size:11d}  {digest}  {source}"
                  for name, view, grade, outline, source, size, digest in rows]
        Path(args.output).write_text("\n".join(lines) + "\n")
    print(f"PASS  {len(rows)} files of {OUTLINES[args.outline]} present and not empty")
    return 0


if __name__ == "__main__":
    sys.exit(main())
