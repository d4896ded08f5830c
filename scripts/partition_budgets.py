#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# partition_budgets.py
# Partition port budgets from its constraints and sign-off entries
# ------------------------------------------------------------------------------

import argparse
import csv
import fnmatch
import re
import sys
import tomllib
from collections import OrderedDict

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")
PORT_SET = re.compile(r"^set\s+(\w+)\s+\[get_ports\s+(\{[^}]*\}|\S+)\]\s*$")
REFERENCE = re.compile(r"^set\s+(\w+)\s+\[(at_mean_arrival\s+\w+)\]\s*$")
DELAY = re.compile(r"^set_(input|output)_delay\s+\{\*\}\$(\w+)\s+(?:-(max|min)\s+)?(-?[\d.]+)\s+"
                   r"(\$\w+|\[get_ports\s+(?:\{[^}]*\}|\S+)\])\s*$")
SOURCE = re.compile(r"^source\s+(\S+)$")
SDC_COMMANDS = ("set_input_delay", "set_output_delay")


class BudgetError(Exception):
    pass


# ==============================================================================
# Reading
# ==============================================================================

def partition_ports(path, module):
    ports = OrderedDict()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith(f"module {module} "):
                inside = True
            elif inside and line.strip().startswith(("wire", "endmodule")):
                break
            elif inside:
                found = DECLARATION.match(line)
                if found:
                    direction, msb, lsb, name = found.groups()
                    width = 1 if msb is None else abs(int(msb) - int(lsb)) + 1
                    ports[name] = (direction, width)
    if not ports:
        raise BudgetError(f"no ports of {module} in {path}")
    return ports


def patterns_of(text):
    return text.strip("{}").split()


def matching(patterns, ports):
    """Port names (buses by name) that the SDC or TOML patterns select."""
    names = set()
    for pattern in patterns:
        base = pattern.split("[")[0]
        names.update(name for name in ports if fnmatch.fnmatchcase(name, base))
    return names


def sdc_lines(path):
    """(file, line number, text) of an SDC and of the project's files that it
    sources, in the order read. The sign-off command's helper is left out."""
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#")[0].strip()
            if found := SOURCE.match(line):
                if not found.group(1).startswith("/"):
                    yield from sdc_lines(found.group(1))
                continue
            if line:
                yield path, number, line


def read_sdc(path, ports):
    """{(direction, port): {'min': ps, 'max': ps, 'reference': text}}"""
    port_sets = {}
    references = {}
    budgets = {}
    for file, number, line in sdc_lines(path):
        if found := PORT_SET.match(line):
            port_sets[found.group(1)] = patterns_of(found.group(2))
            continue
        if found := REFERENCE.match(line):
            references[found.group(1)] = found.group(2)
            continue
        if not line.startswith(SDC_COMMANDS):
            continue
        found = DELAY.match(line)
        if not found:
            raise BudgetError(f"{file}:{number}: unread port delay: {line}")
        direction, reference, side, value, target = found.groups()
        if reference not in references:
            raise BudgetError(f"{file}:{number}: no reference ${reference}")
        if target.startswith("$"):
            if target[1:] not in port_sets:
                raise BudgetError(f"{file}:{number}: no port set {target}")
            patterns = port_sets[target[1:]]
        else:
            patterns = patterns_of(target[len("[get_ports"):-1].strip())
        names = matching(patterns, ports)
        if not names:
            raise BudgetError(f"{file}:{number}: {' '.join(patterns)} matches no port")
        for name in names:
            entry = budgets.setdefault((direction, name), {"reference": references[reference]})
            for key in ([side] if side else ["min", "max"]):
                entry[key] = float(value)
    return budgets


def read_signoff(path, ports):
    """{(direction, port): (min ps, max ps)} from the [[timing.port]] entries"""
    with open(path, "rb") as handle:
        configuration = tomllib.load(handle)
    budgets = {}
    for entry in configuration.get("timing", {}).get("port", []):
        for direction in ("input", "output"):
            key = f"{direction}_ns"
            if key not in entry:
                continue
            low, high = entry[key]
            for name in matching(entry["name"], ports):
                budgets[(direction, name)] = (round(low * 1000, 3), round(high * 1000, 3))
    if not budgets:
        raise BudgetError(f"no port budgets in {path}")
    return budgets


# ==============================================================================
# Budgets
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        ports = partition_ports(args.netlist, args.module)
        constrained = read_sdc(args.sdc, ports)
        signed = read_signoff(args.signoff, ports)
    except (OSError, BudgetError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  {error}")
        return 1

    failures = []
    rows = []
    for (direction, name), entry in sorted(constrained.items(), key=lambda item: list(ports).index(item[0][1])):
        if "min" not in entry or "max" not in entry:
            failures.append(f"{name}: only one side of its {direction} delay is set")
            continue
        if (direction, name) in signed:
            if signed[(direction, name)] != (entry["min"], entry["max"]):
                low, high = signed[(direction, name)]
                failures.append(f"{name}: {direction} delay {entry['min']:g} to {entry['max']:g} ps in the "
                                f"constraints, {low:g} to {high:g} ps in the sign-off entries")
            source = "constraints and sign-off"
        else:
            source = "constraints"
        rows.append([name, direction, ports[name][1], entry["reference"],
                     f"{entry['min']:g}", f"{entry['max']:g}", source])
    for (direction, name) in sorted(set(signed) - set(constrained)):
        failures.append(f"{name}: {direction} budget in the sign-off entries alone")

    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        return 1

    with open(args.output, "w", newline="") as handle:
        handle.write(f"# Written by scripts/partition_budgets.py from {args.sdc} and {args.signoff}\n")
        writer = csv.writer(handle)
        writer.writerow(["port", "direction", "width", "reference", "min_ps", "max_ps", "source"])
        writer.writerows(rows)
    print(f"{len(rows)} ports of {args.module}, {sum(row[-1] != 'constraints' for row in rows)} "
          f"checked against the sign-off entries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
