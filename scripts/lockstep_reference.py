#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# lockstep_reference.py
# A release's RTL from git, with its modules renamed
# ------------------------------------------------------------------------------

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)

# Text that a renaming by whole words would miss or break
UNSUPPORTED = re.compile(r"^\s*(`include|`define|package\b|interface\b|import\b|bind\b|config\b)", re.MULTILINE)


def git_show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"lockstep_reference: cannot read {path} at {commit}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description="Writes a release's RTL with every module it defines renamed.")
    parser.add_argument("--commit", required=True, help="commit of the release")
    parser.add_argument("--prefix", required=True, help="prefix of every renamed module")
    parser.add_argument("--keep", action="append", default=[],
                        help="RTL file left out, because the bench supplies a shared model of it")
    parser.add_argument("--out", required=True, help="output folder")
    args = parser.parse_args()

    design = json.loads(git_show(args.commit, "design.json"))
    files = [path for path in design["files"] if path not in args.keep]
    missing = sorted(set(args.keep) - set(design["files"]))
    if missing:
        sys.exit(f"lockstep_reference: {', '.join(missing)} not in the file list at {args.commit}")

    # Sources and the modules they define
    sources = {}
    defined = []
    for path in files:
        text = git_show(args.commit, path)
        found = UNSUPPORTED.search(text)
        if found:
            sys.exit(f"lockstep_reference: {path} holds '{found.group(1)}', which the renaming does not handle")
        sources[path] = text
        defined += MODULE.findall(text)
    if len(defined) != len(set(defined)):
        sys.exit("lockstep_reference: a module is defined twice")
    if design["top"] not in defined:
        sys.exit(f"lockstep_reference: top {design['top']} is not defined in the file list")

    # Kit cells, macros and models that the files only instantiate keep
    # their names, so both copies share them.
    renamed = re.compile(r"\b(" + "|".join(sorted(defined, key=len, reverse=True)) + r")\b")

    out = Path(args.out)
    listed = []
    for path, text in sources.items():
        target = out / path
        target.parent.mkdir(parents=True, exist_ok=True)
        target.write_text(renamed.sub(lambda match: args.prefix + match.group(1), text))
        listed.append(str(target))

    (out / "files.f").write_text("\n".join(listed) + "\n")
    print(f"lockstep_reference: {len(listed)} files and {len(defined)} modules of {args.commit} "
          f"in {out}, top {args.prefix}{design['top']}")


if __name__ == "__main__":
    main()
