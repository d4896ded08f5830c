#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_handoffs.py
# Hand-off manifests of two releases, file by file
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import sys


def read_manifest(path):
    files = {}
    with open(path) as stream:
        for line in stream:
            if line.startswith("#") or line.startswith("file "):
                continue
            words = line.split()
            if len(words) < 4:
                raise ValueError(f"{path}: unreadable line '{line.strip()}'")
            files[words[0]] = words[3]
    if not files:
        raise ValueError(f"{path} lists no file")
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="manifest of the earlier release")
    parser.add_argument("--after", required=True, help="manifest of the later release")
    parser.add_argument("--same", nargs="+", default=[], help="files that must not change")
    parser.add_argument("--changed", nargs="+", default=[], help="files that must change")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        before = read_manifest(args.before)
        after = read_manifest(args.after)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1

    lines = []
    failures = []
    for name in sorted(set(before) | set(after)):
        if name not in before or name not in after:
            state = "only in " + ("the later" if name in after else "the earlier")
            failures.append(f"{name}: {state} release")
        else:
            state = "unchanged" if before[name] == after[name] else "changed"
        if state == "changed" and any(fnmatch.fnmatch(name, pattern) for pattern in args.same):
            failures.append(f"{name}: changed, where it must stay as it was")
        if state == "unchanged" and any(fnmatch.fnmatch(name, pattern) for pattern in args.changed):
            failures.append(f"{name}: unchanged, where the change must show")
        lines.append(f"{name:44} {state}")
    for pattern in args.same + args.changed:
        if not any(fnmatch.fnmatch(name, pattern) for name in after):
            failures.append(f"{pattern}: no such file")

    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    changed = sum(1 for line in lines if line.endswith(" changed"))
    print(f"PASS  {len(lines)} files compared, {changed} changed, the rest as before; see {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
