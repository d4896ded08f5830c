#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_abstract.py
# Pins, edges and supplies of the top-level abstract
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

# Edge of each top-level port group, first match wins
PORT_EDGES = [
    ("north_*",    "north"),
    ("ref_clk",    "north"),
    ("south_*",    "south"),
    ("reg_*",      "west"),
    ("scan_*",     "west"),
    ("core_rst_n", "west"),
    ("pll_bypass", "west"),
]

# Supply pins, their use and the layers that must carry them
SUPPLIES = {
    "VDD":     ("POWER",  {"M8", "M9"}),
    "VSS":     ("GROUND", {"M8", "M9"}),
    "VDD_PLL": ("POWER",  {"M8", "M9"}),
}

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")


class ReadError(Exception):
    pass


# ==============================================================================
# Reading
# ==============================================================================

def netlist_ports(path, top):
    ports = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith(f"module {top} "):
                inside = True
            elif inside and line.strip().startswith(("wire", "endmodule")):
                break
            elif inside:
                found = DECLARATION.match(line)
                if found:
                    direction, msb, lsb, name = found.groups()
                    if msb is None:
                        ports.append(name)
                    else:
                        step = -1 if int(msb) >= int(lsb) else 1
                        ports.extend(f"{name}[{bit}]" for bit in range(int(msb), int(lsb) + step, step))
    if not ports:
        raise ReadError(f"no ports of {top} in {path}")
    return ports


def read_lef(path, macro):
    pins = {}
    size = None
    obstructions = 0
    inside = False
    pin = None
    layer = None
    in_obs = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif not inside:
                continue
            elif words[:2] == ["END", macro]:
                break
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "OBS":
                in_obs = True
            elif in_obs and words[0] == "END":
                in_obs = False
            elif in_obs and words[0] == "RECT":
                obstructions += 1
            elif words[0] == "PIN":
                pin = {"use": "SIGNAL", "ports": []}
                pins[words[1]] = pin
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "PORT":
                pin["ports"].append([])
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                try:
                    box = tuple(float(value) for value in words[1:5])
                except ValueError:
                    raise ReadError(f"{path}:{number}: unreadable rectangle")
                pin["ports"][-1].append((layer, box))
    if size is None:
        raise ReadError(f"no macro {macro} with a SIZE in {path}")
    return size, pins, obstructions


# ==============================================================================
# Checks
# ==============================================================================

def edge_of(box, size, tolerance=0.001):
    x1, y1, x2, y2 = box
    width, height = size
    touched = []
    if abs(y2 - height) < tolerance:
        touched.append("north")
    if abs(y1) < tolerance:
        touched.append("south")
    if abs(x1) < tolerance:
        touched.append("west")
    if abs(x2 - width) < tolerance:
        touched.append("east")
    return touched


def expected_edge(name):
    base = name.split("[")[0]
    for pattern, edge in PORT_EDGES:
        if fnmatch.fnmatchcase(base, pattern):
            return edge
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        ports = netlist_ports(args.netlist, args.top)
        size, pins, obstructions = read_lef(args.lef, args.top)
    except (OSError, ReadError) as error:
        print(f"FAIL  {error}")
        return 1

    failures = []
    per_edge = defaultdict(int)
    for name in ports:
        edge = expected_edge(name)
        if edge is None:
            failures.append(f"{name}: no edge rule")
            continue
        if name not in pins:
            failures.append(f"{name}: no pin")
            continue
        shapes = [shape for port in pins[name]["ports"] for shape in port]
        if len(shapes) != 1:
            failures.append(f"{name}: {len(shapes)} pin shapes")
            continue
        layer, box = shapes[0]
        touched = edge_of(box, size)
        if edge not in touched:
            failures.append(f"{name}: on {', '.join(touched) or 'no edge'} ({layer}), not {edge}")
            continue
        per_edge[(edge, layer)] += 1

    for name, (use, layers) in SUPPLIES.items():
        if name not in pins:
            failures.append(f"{name}: no supply pin")
            continue
        found = {layer for port in pins[name]["ports"] for layer, _ in port}
        if pins[name]["use"] != use:
            failures.append(f"{name}: USE {pins[name]['use']}, not {use}")
        if not layers <= found:
            failures.append(f"{name}: shapes on {', '.join(sorted(found)) or 'no layer'}, "
                            f"not on {', '.join(sorted(layers - found))}")

    extra = sorted(set(pins) - set(ports) - set(SUPPLIES))
    if extra:
        failures.append(f"{len(extra)} pins that the netlist lacks, such as {', '.join(extra[:3])}")
    if obstructions == 0:
        failures.append("no obstructions")

    print(f"{args.top}: {size[0]} x {size[1]} um, {len(ports)} signal ports, {len(pins)} pins, "
          f"{obstructions} obstruction rectangles")
    for (edge, layer), count in sorted(per_edge.items()):
        print(f"  {edge:6} {layer:4} {count:5d} pins")
    for name in SUPPLIES:
        if name in pins:
            shapes = defaultdict(int)
            for port in pins[name]["ports"]:
                for layer, _ in port:
                    shapes[layer] += 1
            print(f"  {name:7} " + ", ".join(f"{count} on {layer}" for layer, count in sorted(shapes.items())))
    for failure in failures[:20]:
        print(f"FAIL  {failure}")
    if len(failures) > 20:
        print(f"FAIL  and {len(failures) - 20} more")
    if failures:
        return 1
    print("PASS  every port has one shape on its edge, and every supply its layers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
