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
import tempfile
from pathlib import Path

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)

# Text that a renaming by whole words would miss or break
UNSUPPORTED = re.compile(r"^\s*(`include|`define|package\b|interface\b|import\b|bind\b|config\b)", re.MULTILINE)


def git_show(commit, path):
    result = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"lockstep_reference: cannot read {path} at {commit}: {result.stderr.strip()}")
    return result.stdout


def reverse_patched(sources, patch):
    with tempfile.TemporaryDirectory() as folder:
        for path, text in sources.items():
            target = Path(folder) / path
            target.parent.mkdir(parents=True, exist_ok=True)
            target.write_text(text)
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "-R", "--forward", "--no-backup-if-mismatch", "-d", folder],
                                    stdin=handle, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"lockstep_reference: the reverse of {patch} does not apply: "
                     f"{(result.stdout + result.stderr).strip()}")
        patched = {path: (Path(folder) / path).read_text() for path in sources}
    changed = sorted(path for path in sources if patched[path] != sources[path])
    if not changed:
        sys.exit(f"lockstep_reference: the reverse of {patch} changed no file of the release")
    print(f"lockstep_reference: reverse of {patch} applied to {', '.join(changed)}")
    return patched


def main():
    parser = argparse.ArgumentParser(description="Writes a release's RTL with every module it defines renamed.")
    parser.add_argument("--commit", required=True, help="commit of the release")
    parser.add_argument("--prefix", required=True, help="prefix of every renamed module")
    parser.add_argument("--keep", action="append", default=[],
                        help="RTL file left out, because the bench supplies a shared model of it")
    parser.add_argument("--reverse-patch", action="append", default=[],
                        help="patch for patch -p1 whose reverse is applied to the release's files before renaming")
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

    # Changes made since the release that the comparison is to follow, each
    # given as the patch that undoes it, and each required to apply whole
    for patch in args.reverse_patch:
        sources = reverse_patched(sources, patch)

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
