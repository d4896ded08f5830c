# ------------------------------------------------------------------------------
# floorplan_common.py
# Floorplan readers and grid helpers for both levels
# ------------------------------------------------------------------------------

import math
import re
import sys

ROW_HEIGHT = 0.270
SITE_WIDTH = 0.054
M3_PITCH = 0.036
M3_OFFSET = 0.009
M4_PITCH = 0.048
M4_OFFSET = 0.012
M5_PITCH = 0.048
M5_OFFSET = 0.012


def read_lef(paths):
    """Size, class and signal pins of each macro.

    pins holds the centre of the first shape of each signal pin, and
    pins_on_left tells whether the signal shapes lie mostly in the west half.
    """
    macros = {}
    for path in paths:
        name = None
        pin = None
        supply = False
        pin_x = []
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"width": 0.0, "height": 0.0, "block": False, "pins": {}}
                    pin_x = []
                elif name is None:
                    continue
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    macros[name]["block"] = True
                elif words[0] == "SIZE":
                    macros[name]["width"] = float(words[1])
                    macros[name]["height"] = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    supply = False
                elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    supply = True
                elif pin and words[0] == "RECT" and not supply:
                    x1, y1, x2, y2 = map(float, words[1:5])
                    pin_x.append((x1 + x2) / 2)
                    macros[name]["pins"].setdefault(pin, ((x1 + x2) / 2, (y1 + y2) / 2))
                elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    width = macros[name]["width"]
                    mean_x = sum(pin_x) / len(pin_x) if pin_x else width / 2
                    macros[name]["pins_on_left"] = mean_x < width / 2
                    name = None
    return macros


def add_spare_arguments(parser):
    parser.add_argument("--spare-lef", nargs="+", default=[])
    parser.add_argument("--spare-group", default="")
    parser.add_argument("--spare-tie-cell", default="")
    parser.add_argument("--spare-ties", type=int, default=0)
    parser.add_argument("--spare-grid", default="0 0")
    parser.add_argument("--spare-regions", default="")


def spare_area(args):
    """Groups, cells and cell area of a level's spares.

    Spares are placed after repair and are never resized, so their area
    joins the core without the growth from synthesis to routing.
    """
    if not args.spare_group:
        return 0, 0, 0.0
    cells = read_lef(args.spare_lef)
    columns, rows = (int(word) for word in args.spare_grid.split())
    groups = columns * rows + len(args.spare_regions.split())
    group_cells = args.spare_ties
    group_area = args.spare_ties * cells[args.spare_tie_cell]["width"] * cells[args.spare_tie_cell]["height"]
    for entry in args.spare_group.split():
        _, name, count = entry.split(":")
        if name not in cells:
            sys.exit(f"no LEF for spare cell {name}")
        group_cells += int(count)
        group_area += int(count) * cells[name]["width"] * cells[name]["height"]
    return groups, groups * group_cells, groups * group_area


def read_cell_report(path, macros):
    """Total synthesized cells and area, the macros' area and the count of each macro."""
    total_area = None
    total_cells = None
    macro_count = {}
    macro_area = 0.0
    with open(path) as report:
        for line in report:
            words = line.split()
            if len(words) == 3 and words[2] == "cells" and total_area is None:
                total_cells = int(words[0])
                total_area = float(words[1])
            elif len(words) == 3 and words[2] in macros:
                macro_count[words[2]] = int(words[0])
                macro_area += float(words[1])
    if total_area is None:
        sys.exit(f"no cell total in {path}")
    return total_cells, total_area, macro_area, macro_count


def read_ports(path, top):
    """Port names and directions of the top module, bit by bit, in declaration order."""
    with open(path) as netlist:
        text = netlist.read()
    module = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"module {top} not found in {path}")
    ports = []
    for match in re.finditer(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;", module.group(1), re.M):
        direction, _, msb, lsb, name = match.groups()
        if msb is None:
            ports.append((name, direction))
        else:
            step = 1 if int(lsb) <= int(msb) else -1
            for bit in range(int(lsb), int(msb) + step, step):
                ports.append((f"{name}[{bit}]", direction))
    return ports


def read_port_names(path, top):
    return [name for name, _ in read_ports(path, top)]


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_track(value, pitch, offset):
    return round((value - offset) / pitch) * pitch + offset


def spread(count, low, high):
    if count == 1:
        return [(low + high) / 2]
    step = (high - low) / (count - 1)
    return [low + index * step for index in range(count)]


def write_pins(stream, pins):
    stream.write("set footprint(pins) {\n")
    for name, layer, x, y in pins:
        stream.write(f"    {{{name} {layer} {x:.3f} {y:.3f}}}\n")
    stream.write("}\n")
