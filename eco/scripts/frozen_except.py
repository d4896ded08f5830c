#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# frozen_except.py
# Removed cells of an ECO, as the frozen check's exceptions
# ------------------------------------------------------------------------------

import argparse
import re
import sys

BEGIN = "# Removed cells, written by eco/scripts/frozen_except.py from the ECO's removal list"
END = "# End of the removed cells"

GROUPS = [
    ("next-state gates of the south result registers, replaced by the copied cones",
     lambda name, master: master.startswith("AO32")),
    ("hold buffers on the old next-state and select nets, dead with the gates they fed",
     lambda name, master: name.startswith("hold")),
    ("repair buffers of the old select, reset and data nets, dead with the gates they fed",
     lambda name, master: master.startswith(("BUF", "HB"))),
    ("select gates that fed only the old next-state gates",
     lambda name, master: True),
]


def block(removed):
    lines = [BEGIN, "except = ["]
    taken = set()
    for reason, belongs in GROUPS:
        names = [name for name, master in removed if name not in taken and belongs(name, master)]
        if not names:
            continue
        taken.update(names)
        lines.append(f"    # {len(names)} {reason}")
        lines.extend(f'    "{name}",' for name in names)
    lines += ["]", END]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("removed", help="the ECO's removal list, a cell and its master a line")
    parser.add_argument("config", help="the sign-off configuration that holds the block")
    parser.add_argument("--check", action="store_true", help="fail where the block differs, and write nothing")
    args = parser.parse_args()

    try:
        with open(args.removed) as stream:
            removed = sorted(tuple(line.split()[:2]) for line in stream if line.strip())
        with open(args.config) as stream:
            text = stream.read()
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    if not removed:
        print(f"FAIL  {args.removed} lists no removed cell")
        return 1
    if any('"' in name or "\\" in name for name, _ in removed):
        print("FAIL  a removed cell's name needs quoting")
        return 1

    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END) + r"\n", re.S)
    found = pattern.findall(text)
    if len(found) != 1:
        print(f"FAIL  {args.config} holds {len(found)} blocks of removed cells, where one is needed")
        return 1
    wanted = block(removed)
    if args.check:
        if found[0] != wanted:
            print(f"FAIL  the removed cells in {args.config} are not the {len(removed)} that the ECO removed")
            return 1
        print(f"PASS  {args.config} lists the {len(removed)} removed cells")
        return 0
    with open(args.config, "w") as stream:
        stream.write(pattern.sub(lambda match: wanted, text))
    print(f"wrote {len(removed)} removed cells into {args.config}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
