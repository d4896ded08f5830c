#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eqcheck_netlist.py
# Layout netlist copy for the equivalence check
# ------------------------------------------------------------------------------

# The reference has no scan outputs, so they become inner wires here, and
# physical cells without a logic view (taps, fill) are left out.

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cells", default=r"TAPCELL_|FILLER|DECAP")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
    ports = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in ports if name not in args.remove_port]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]

    for port in args.remove_port:
        declaration = re.compile(r"^(\s*)output(\s+\[\d+:\d+\])?\s+" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\2 " + port + ";", text)
        if count != 1:
            raise SystemExit(f"output {port} not found in {args.netlist}")

    physical = re.compile(r"^\s*(" + args.drop_cells + r")\w*\s+\S+\s*\(\s*\);\s*\n", re.M)
    text, dropped = physical.subn("", text)

    with open(args.output, "w") as result:
        result.write(text)
    print(f"{args.output}: {len(args.remove_port)} ports made wires, {dropped} physical cells left out")


if __name__ == "__main__":
    main()
