#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_timing_views.py
# Ports, arcs and forwarded clocks of the top's timing views
# ------------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")
PIN = re.compile(r'^\s*pin\("([^"]+)"\)')
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;')
LIBRARY = re.compile(r"^\s*library\s*\(\s*([^)\s]+)\s*\)")


class ReadError(Exception):
    pass


def netlist_ports(path, top):
    ports = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith(f"module {top} "):
                inside = True
            elif inside and line.strip().startswith(("wire", "endmodule")):
                break
            elif inside and (found := DECLARATION.match(line)):
                direction, msb, lsb, name = found.groups()
                if msb is None:
                    ports.append(name)
                else:
                    step = -1 if int(msb) >= int(lsb) else 1
                    ports.extend(f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step))
    if not ports:
        raise ReadError(f"no ports of {top} in {path}")
    return ports


def read_liberty(path):
    """Library name, and each pin's arcs as (related pin, timing type) pairs."""
    name = None
    arcs = defaultdict(set)
    pin = None
    related = None
    with open(path) as handle:
        for line in handle:
            if name is None and (found := LIBRARY.match(line)):
                name = found.group(1)
            elif found := PIN.match(line):
                pin = found.group(1)
                arcs[pin]
                related = None
            elif pin and (found := ATTRIBUTE.match(line)):
                key, value = found.groups()
                if key == "related_pin":
                    related = value
                else:
                    arcs[pin].add((related, value))
                    related = None
    if name is None:
        raise ReadError(f"no library group in {path}")
    return name, arcs


def read_clocks(path):
    clocks = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 4:
                raise ReadError(f"{path}: unread line '{line.strip()}'")
            clocks.append(words)
    return clocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks-dir", required=True, help="folder of the sessions' forwarded clock lists")
    parser.add_argument("--reference-clock", default="ref_clk")
    parser.add_argument("--output", required=True, help="table of the forwarded clocks' latency")
    args = parser.parse_args()

    failures = []
    try:
        ports = netlist_ports(args.netlist, args.top)
    except (OSError, ReadError) as error:
        print(f"FAIL  {error}")
        return 1

    table = []
    for lib in args.lib:
        label = Path(lib).name
        found = re.fullmatch(rf"{args.top}_(\w+)_(ss|tt|ff)\.lib", label)
        if not found:
            failures.append(f"{label}: no mode and corner in the name")
            continue
        mode, corner = found.groups()
        try:
            name, arcs = read_liberty(lib)
            clocks = read_clocks(Path(args.clocks_dir) / Path(lib).with_suffix(".clocks").name)
        except (OSError, ReadError) as error:
            failures.append(f"{label}: {error}")
            continue

        missing = [port for port in ports if port not in arcs]
        if missing:
            failures.append(f"{label}: {len(missing)} ports without a pin, such as {', '.join(missing[:3])}")
        kinds = defaultdict(int)
        for pin_arcs in arcs.values():
            for _, kind in pin_arcs:
                kinds[kind] += 1
        for kind in ("setup_rising", "hold_rising", "rising_edge"):
            if not kinds[kind]:
                failures.append(f"{label}: no {kind} arc")

        for port, clock, early, late in clocks:
            if early == "-" or late == "-":
                failures.append(f"{label}: no arrival of {clock} at {port}")
            if (args.reference_clock, "combinational") not in arcs.get(port, set()):
                failures.append(f"{label}: no arc from {args.reference_clock} to {port}")
            table.append((port, mode, corner, early, late))
        print(f"{label}: library {name}, {len(arcs)} pins, {kinds['setup_rising']} setup, "
              f"{kinds['hold_rising']} hold, {kinds['rising_edge']} clock-to-output arcs, "
              f"{len(clocks)} forwarded clocks")

    lines = ["# Written by scripts/check_timing_views.py from the top's timing views.",
             f"# Latency of each forwarded clock from {args.reference_clock} at the port, in ps.",
             f"{'port':24} {'mode':8} {'corner':6} {'early':>8} {'late':>8}"]
    lines += [f"{port:24} {mode:8} {corner:6} {early:>8} {late:>8}" for port, mode, corner, early, late in table]
    if not table:
        lines.append("none: no clock is generated on an output port in any mode")
    Path(args.output).write_text("\n".join(lines) + "\n")

    for failure in failures:
        print(f"FAIL  {failure}")
    if failures:
        return 1
    print(f"PASS  {len(args.lib)} views, {len(table)} forwarded clock arcs from {args.reference_clock}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
