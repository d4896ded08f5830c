#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_floorplan.py
# Placed layout held to the floorplan and scan plan
# ------------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
import tomllib

# ==============================================================================
# Plan targets
# ==============================================================================

UTILIZATION_TARGET = 52.0
UTILIZATION_BAND = 1.0
CHANNEL_LIMIT = 12.0
PLL_HALO = 4.0
PARTITION_CHAINS = 4
TOP_CHAINS = 36

# The plan gives no figure for chain balance or for how far north the PLL must
# sit, so these two limits are the check's own.
CHAIN_BALANCE = 1.05
PLL_NORTH_LIMIT = 10.0

SIGNAL_LAYERS = {"partition": ("M2", "M5"), "top": ("M2", "M7")}
POWER_ONLY_LAYERS = ("M8", "M9")

PARTITION_MASTER = "acq_subcarrier"
PLL_MASTER = "deskew_pll"
COLUMN_MASTER = "fakeregfile_64x64"
COLUMN_COUNT = 4
TRACE_MASTER = "fakeram_256x64"

# Outlines
# Outline B holds the strip to the host's height and gives up its aspect, so
# the aspect is reported for it and not held. The die goals are those of the
# locked limits of every sign-off configuration of the level, and outline B's
# top must have a height goal there.
OUTLINES = ("base", "b")
HEIGHT_OUTLINES = ("b",)
AREA_GOAL = "die_area_um2"
HEIGHT_GOAL = "die_height_um"
ASPECT_TARGET = 6.0

# Register file columns and the outer column's share of the M3 and M5 tracks
# of the channel between two columns, as PARTITION_FLOORPLAN_ARGS gives them
# to the floorplan. An option left out takes the floorplan script's default.
FLOORPLAN_OPTIONS = {"--columns": ("columns", int, 1), "--channel-share": ("channel_share", float, 0.5)}
FLOORPLAN_SETTING = "PARTITION_FLOORPLAN_ARGS"
CHANNEL_LAYERS = ("M3", "M5")

# Distances in um. A pin is on an edge when its centre lies this close to it,
# and a macro stands against an edge within the row halo and a site or two.
PIN_EDGE_TOLERANCE = 0.5
MACRO_EDGE_TOLERANCE = 2.0
SYMMETRY_TOLERANCE = 0.06

SCAN_FLOP = re.compile(r"^SDF")
STORAGE = re.compile(r"^(DFF|DHL|DLL|ASYNC_DFF|SDF)")
ASYNC_FLOP = re.compile(r"^(DFFASRHQN|ASYNC_DFF)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")

# Spare cells are named spare_gNN_<kind><index>, tie cells spare_gNN_tie<index>
SPARE_NAME = re.compile(r"^spare_g(\d+)_([a-z]+)(\d+)$")
SPARE_SETTINGS = ("SPARE_GROUP", "SPARE_TIE_CELL", "SPARE_TIES", "SPARE_TIE_FANOUT", "SPARE_GRID",
                  "SPARE_REGIONS", "SPARE_REACH")
SPARE_ITEMS = ("spare counts", "spare placement", "spare reach", "spare tie fanout", "spare inputs")
USED_ITEM = "used spares"
CLOCK_BUFFER = re.compile(r"^(BUF|INV|CKINV)")
REACH_STEP = 0.5


class ReadError(Exception):
    pass


# ==============================================================================
# Report
# ==============================================================================

class Report:
    def __init__(self):
        self.failures = 0
        self.items = 0

    def line(self, status, item, text):
        print(f"{status:<4}  {item:<22}  {text}")
        sys.stdout.flush()

    def check(self, passed, item, text):
        self.items += 1
        self.line("PASS" if passed else "FAIL", item, text)
        if not passed:
            self.failures += 1

    def info(self, item, text):
        self.line("INFO", item, text)


def listed(names, limit=4):
    names = sorted(names)
    text = ", ".join(names[:limit])
    if len(names) > limit:
        text += f" and {len(names) - limit} more"
    return text


# ==============================================================================
# Limits and floorplan options
# ==============================================================================

def read_goals(paths, required, optional=()):
    """{figure: (max, files giving it)}, the least max of each goal over the limits files."""
    if not paths:
        raise ReadError("no limits file given, the die goals are unknown")
    goals = {}
    for path in paths:
        try:
            with open(path, "rb") as handle:
                limits = tomllib.load(handle)
        except OSError as error:
            raise ReadError(f"cannot open limits {path}: {error.strerror}")
        except tomllib.TOMLDecodeError as error:
            raise ReadError(f"{path} is not TOML: {error}")
        entries = limits.get("goal", [])
        if not isinstance(entries, list) or not all(isinstance(entry, dict) for entry in entries):
            raise ReadError(f"{path}: goal is not an array of tables")
        found = {}
        for entry in entries:
            figure = entry.get("figure")
            if figure not in required and figure not in optional:
                continue
            if figure in found:
                raise ReadError(f"{path}: goal {figure} is given twice")
            value = entry.get("max")
            if isinstance(value, bool) or not isinstance(value, (int, float)) or not 0 < value < math.inf:
                raise ReadError(f"{path}: goal {figure} has no max that the check can read ({value!r})")
            found[figure] = float(value)
        missing = [figure for figure in required if figure not in found]
        if missing:
            raise ReadError(f"{path}: no goal {' '.join(missing)}")
        for figure, value in found.items():
            if figure not in goals or value < goals[figure][0]:
                goals[figure] = (value, [path])
            elif value == goals[figure][0]:
                goals[figure][1].append(path)
    return {figure: (value, " and ".join(files)) for figure, (value, files) in goals.items()}


def floorplan_options(text, column_count):
    """Register file columns and channel share from the floorplan's options."""
    options = {key: default for key, _, default in FLOORPLAN_OPTIONS.values()}
    words = text.split()
    while words:
        name, _, value = words.pop(0).partition("=")
        if name not in FLOORPLAN_OPTIONS:
            raise ReadError(f"{FLOORPLAN_SETTING} '{text}': {name} is not an option that the check reads")
        if not value:
            if not words:
                raise ReadError(f"{FLOORPLAN_SETTING} '{text}': {name} has no value")
            value = words.pop(0)
        key, kind, _ = FLOORPLAN_OPTIONS[name]
        try:
            options[key] = kind(value)
        except ValueError:
            raise ReadError(f"{FLOORPLAN_SETTING} '{text}': {name} {value} is not a number")
    columns = options["columns"]
    if columns < 1 or column_count % columns:
        raise ReadError(f"{FLOORPLAN_SETTING} '{text}': {columns} columns do not split the {column_count} "
                        "register files evenly")
    if columns > 1 and column_count // columns != 2:
        raise ReadError(f"{FLOORPLAN_SETTING} '{text}': {columns} columns, the floorplan lays out columns of two")
    if not 0 < options["channel_share"] <= 1:
        raise ReadError(f"{FLOORPLAN_SETTING} '{text}': channel share {options['channel_share']:g} "
                        "is not a share of the tracks")
    return options


# ==============================================================================
# LEF
# ==============================================================================

def read_lefs(paths):
    sites = {}
    macros = {}
    for path in paths:
        try:
            lef = open(path)
        except OSError as error:
            raise ReadError(f"cannot open LEF {path}: {error.strerror}")
        macro = None
        pin = None
        site = None
        in_port = False
        with lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "SITE" and macro is None and len(words) > 1:
                    site = words[1]
                elif key == "MACRO":
                    macro = {"width": 0.0, "height": 0.0, "class": "", "pins": {}}
                    macros[words[1]] = macro
                    macro_name = words[1]
                elif key == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro is not None and pin is None:
                        macro["width"], macro["height"] = size
                    elif site is not None:
                        sites[site] = size
                elif macro is None:
                    if key == "END" and site is not None and words[1:2] == [site]:
                        site = None
                elif key == "CLASS" and pin is None:
                    macro["class"] = " ".join(words[1:])
                elif key == "PIN":
                    pin = {"direction": "", "use": "SIGNAL", "rects": []}
                    macro["pins"][words[1]] = pin
                    pin_name = words[1]
                elif pin is not None and key == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and key == "USE":
                    pin["use"] = words[1]
                elif pin is not None and key == "PORT":
                    in_port = True
                elif pin is not None and key == "RECT" and in_port:
                    pin["rects"].append(tuple(float(value) for value in words[1:5]))
                elif key == "END":
                    if pin is not None and words[1:2] == [pin_name]:
                        pin = None
                        in_port = False
                    elif pin is not None and len(words) == 1:
                        in_port = False
                    elif pin is None and words[1:2] == [macro_name]:
                        macro = None
                elif key == "OBS":
                    pin = None
    return sites, macros


def read_pitches(paths):
    """The first PITCH of each routing layer in the LEFs."""
    pitches = {}
    for path in paths:
        try:
            lef = open(path)
        except OSError as error:
            raise ReadError(f"cannot open LEF {path}: {error.strerror}")
        macro = None
        layer = None
        with lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif macro is not None:
                    if key == "END" and words[1:2] == [macro]:
                        macro = None
                elif key == "LAYER" and len(words) > 1:
                    layer = words[1]
                elif key == "END" and layer is not None and words[1:2] == [layer]:
                    layer = None
                elif key == "PITCH" and layer is not None and layer not in pitches and len(words) > 1:
                    pitches[layer] = float(words[1])
    return pitches


# ==============================================================================
# DEF
# ==============================================================================

def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []


def read_def(path):
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot open DEF {path}: {error.strerror}")
    design = {"path": path, "units": None, "die": None, "rows": [], "components": {},
              "pins": {}, "nets": {}, "scanchains": False}
    section = None
    body = []
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section:
                if words[0] == "END" and words[1:2] == [section]:
                    parse_section(design, section, body)
                    section = None
                    body = []
                elif section != "SPECIALNETS":
                    body.append(line)
                continue
            key = words[0]
            if key == "UNITS":
                design["units"] = float(words[3])
            elif key == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(numbers) < 4:
                    raise ReadError(f"{path}: DIEAREA is not a rectangle")
                design["die_raw"] = numbers[:4]
            elif key == "ROW":
                design["rows"].append(words)
            elif key in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "SCANCHAINS"):
                section = key
                if key == "SCANCHAINS":
                    design["scanchains"] = True
    if section:
        raise ReadError(f"{path}: {section} section is not closed")
    if design["units"] is None or "die_raw" not in design:
        raise ReadError(f"{path}: no UNITS or DIEAREA, not a DEF")

    scale = design["units"]
    x1, y1, x2, y2 = design.pop("die_raw")
    design["die"] = (min(x1, x2) / scale, min(y1, y2) / scale, max(x1, x2) / scale, max(y1, y2) / scale)
    for component in design["components"].values():
        if component["location"]:
            component["location"] = tuple(value / scale for value in component["location"])
    for pin in design["pins"].values():
        if pin["location"]:
            pin["location"] = tuple(value / scale for value in pin["location"])
        pin["rects"] = [tuple(value / scale for value in rect) for rect in pin["rects"]]
    return design


COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
PIN_LAYER = re.compile(r"\+\s*LAYER\s+(\S+)(?:\s+\S+\s+\d+)?\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROUTE_LAYER = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)\b")
# A routed point with a second point after it is a wire on its layer. One
# with a via alone lands the via, which reaches a cell's pins on M1.
ROUTE_WIRE = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(M\d+)(?:\s+\d+)?\s*\([^)]*\)\s*(?:\(|RECT\b)")


def parse_section(design, section, lines):
    if section == "COMPONENTS":
        for statement in statements(lines):
            match = COMPONENT.match(statement)
            if not match:
                continue
            placement = PLACEMENT.search(statement)
            design["components"][match.group(1)] = {
                "master": match.group(2),
                "location": (int(placement.group(2)), int(placement.group(3))) if placement else None,
                "orient": placement.group(4) if placement else None,
            }
    elif section == "PINS":
        for statement in statements(lines):
            match = re.match(r"^\s*-\s+(\S+)", statement)
            if not match:
                continue
            placement = PLACEMENT.search(statement)
            use = re.search(r"\+\s*USE\s+(\S+)", statement)
            direction = re.search(r"\+\s*DIRECTION\s+(\S+)", statement)
            design["pins"][match.group(1)] = {
                "use": use.group(1) if use else "SIGNAL",
                "direction": direction.group(1) if direction else "",
                "special": "+ SPECIAL" in statement,
                "layers": [layer.group(1) for layer in PIN_LAYER.finditer(statement)],
                "rects": [tuple(int(value) for value in layer.groups()[1:]) for layer in PIN_LAYER.finditer(statement)],
                "location": (int(placement.group(2)), int(placement.group(3))) if placement else None,
                "orient": placement.group(4) if placement else "N",
            }
    elif section == "NETS":
        for statement in statements(lines):
            match = re.match(r"^\s*-\s+(\S+)", statement)
            if not match:
                continue
            rest = statement[match.end():]
            head, _, tail = rest.partition(" + ")
            use = re.search(r"\+\s*USE\s+(\S+)", statement)
            design["nets"][match.group(1)] = {
                "connections": CONNECTION.findall(head),
                "use": use.group(1) if use else "SIGNAL",
                "layers": set(ROUTE_WIRE.findall(tail)),
                "via_layers": set(ROUTE_LAYER.findall(tail)) - set(ROUTE_WIRE.findall(tail)),
            }


# ==============================================================================
# Geometry
# ==============================================================================

ROTATED = ("E", "W", "FE", "FW")


def placed_size(width, height, orient):
    return (height, width) if orient in ROTATED else (width, height)


def transform(x, y, width, height, orient):
    """A point of a cell in its own frame, seen in the placed frame."""
    return {
        "N": (x, y),
        "S": (width - x, height - y),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "W": (height - y, x),
        "E": (y, width - x),
        "FE": (height - y, width - x),
        "FW": (y, x),
    }[orient]


def component_box(component, macros):
    master = macros.get(component["master"])
    if master is None:
        raise ReadError(f"no LEF for master {component['master']}")
    if component["location"] is None:
        return None
    width, height = placed_size(master["width"], master["height"], component["orient"])
    x, y = component["location"]
    return (x, y, x + width, y + height)


def nearest_side(x, y, box):
    distances = {
        "west": x - box[0],
        "east": box[2] - x,
        "south": y - box[1],
        "north": box[3] - y,
    }
    side = min(distances, key=distances.get)
    return side, distances[side]


def pin_side(component, macros):
    """The side of a placed macro that its signal pins face."""
    master = macros[component["master"]]
    points = []
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
            continue
        x1, y1, x2, y2 = pin["rects"][0]
        points.append(transform((x1 + x2) / 2, (y1 + y2) / 2, master["width"], master["height"],
                                component["orient"]))
    if not points:
        raise ReadError(f"LEF of {component['master']} has no signal pin shapes")
    width, height = placed_size(master["width"], master["height"], component["orient"])
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    return nearest_side(x, y, (0.0, 0.0, width, height))[0]


def pin_centre(pin):
    if pin["location"] is None or not pin["rects"]:
        return None
    x1, y1, x2, y2 = pin["rects"][0]
    cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
    dx, dy = {
        "N": (cx, cy), "S": (-cx, -cy), "FN": (-cx, cy), "FS": (cx, -cy),
        "W": (-cy, cx), "E": (cy, -cx), "FE": (-cy, -cx), "FW": (cy, cx),
    }[pin["orient"]]
    return pin["location"][0] + dx, pin["location"][1] + dy


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def row_boxes(design, sites):
    boxes = []
    for words in design["rows"]:
        site = sites.get(words[2])
        if site is None:
            raise ReadError(f"no LEF for site {words[2]}")
        x, y = float(words[3]) / design["units"], float(words[4]) / design["units"]
        count_x, count_y = int(words[7]), int(words[9])
        step_x = float(words[11]) / design["units"] if len(words) > 11 else 0.0
        step_y = float(words[12]) / design["units"] if len(words) > 12 else 0.0
        width = max(step_x * (count_x - 1), 0.0) + site[0]
        height = max(step_y * (count_y - 1), 0.0) + site[1]
        boxes.append((x, y, x + width, y + height))
    return boxes


def core_box(design, sites):
    boxes = row_boxes(design, sites)
    if not boxes:
        raise ReadError(f"{design['path']}: no ROW statements, the core is unknown")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    return int(match.group(1)) if match else None


# ==============================================================================
# Checks shared by both levels
# ==============================================================================

def check_routing_layers(report, level, design, settings):
    low, high = SIGNAL_LAYERS[level]
    problems = []
    setting_low = settings.get("MIN_ROUTING_LAYER")
    setting_high = settings.get("MAX_ROUTING_LAYER")
    if setting_low is None or setting_high is None:
        problems.append("MIN_ROUTING_LAYER or MAX_ROUTING_LAYER not given")
    elif (setting_low, setting_high) != (low, high):
        problems.append(f"settings route signals on {setting_low}..{setting_high}")

    pin_layers = set()
    for pin in design["pins"].values():
        if not pin["special"] and pin["use"] not in ("POWER", "GROUND"):
            pin_layers.update(pin["layers"])
    wire_layers = set()
    via_layers = set()
    for net in design["nets"].values():
        if net["use"] not in ("POWER", "GROUND"):
            wire_layers.update(net["layers"])
            via_layers.update(net["via_layers"])
    below = f"M{layer_number(low) - 1}"
    for kind, layers in (("pins", pin_layers), ("wires", wire_layers), ("vias", via_layers - {below})):
        outside = [layer for layer in layers
                   if layer_number(layer) is None
                   or not layer_number(low) <= layer_number(layer) <= layer_number(high)]
        if outside:
            problems.append(f"signal {kind} on {' '.join(sorted(outside))}")
    if level == "top":
        power_signal = sorted((pin_layers | wire_layers | via_layers) & set(POWER_ONLY_LAYERS))
        if power_signal:
            problems.append(f"signals on power layers {' '.join(power_signal)}")

    wires = " ".join(sorted(wire_layers, key=layer_number)) if wire_layers else "none routed yet"
    text = (f"signals {low}..{high} (settings {setting_low}..{setting_high}), "
            f"pins {' '.join(sorted(pin_layers, key=layer_number))}, wires {wires}")
    if via_layers:
        text += f", vias landing on {' '.join(sorted(via_layers, key=layer_number))}"
    if problems:
        text += "; " + "; ".join(problems)
    report.check(not problems, "routing layers", text)


def is_spare(name):
    return SPARE_NAME.match(name) is not None


# Spare flops are scan flops kept off the chains on purpose. The scan items
# count them apart, and the spare items check them.
def check_scan_flops(report, design):
    scan = 0
    spares = 0
    unswapped = []
    for name, component in design["components"].items():
        master = component["master"]
        if not STORAGE.match(master):
            continue
        if is_spare(name):
            spares += 1
        elif SCAN_FLOP.match(master):
            scan += 1
        elif ASYNC_FLOP.match(master) and "sync_stage" in name:
            continue
        else:
            unswapped.append(name)
    if scan == 0 and not unswapped:
        report.check(False, "scan flops", "no flops found")
        return
    text = f"{scan} scan flops, {len(unswapped)} functional flops without scan, {spares} spare flops apart"
    if unswapped:
        text += f" ({listed(unswapped)})"
    report.check(not unswapped, "scan flops", text)


def trace_chains(design, macros, chain_count, partition_chains=None):
    """Follow each chain from scan_in[c] to scan_out[c] through the nets.

    Returns one entry per chain: (flops, end, problem). Buffers and inverters
    on the way are passed through, and at the top a partition's scan_in[c]
    continues at its scan_out[c] with the partition's own chain length.
    """
    net_of = {}
    for net_name, net in design["nets"].items():
        for connection in net["connections"]:
            net_of[connection] = net_name
    components = design["components"]

    def is_input(instance, pin):
        component = components.get(instance)
        if component is None:
            return False
        master = macros.get(component["master"], {"pins": {}})
        lef_pin = master["pins"].get(pin)
        if lef_pin is not None:
            return lef_pin["direction"] == "INPUT"
        return component["master"] == PARTITION_MASTER and pin.startswith("scan_in")

    def output_of(instance):
        master = macros[components[instance]["master"]]
        for pin_name, pin in master["pins"].items():
            if pin["direction"] == "OUTPUT" and pin["use"] not in ("POWER", "GROUND"):
                return pin_name
        return None

    def next_elements(net_name):
        found = []
        seen = set()
        queue = [net_name]
        while queue:
            current = queue.pop(0)
            if current in seen or current not in design["nets"]:
                continue
            seen.add(current)
            for instance, pin in design["nets"][current]["connections"]:
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("end", pin))
                    continue
                if not is_input(instance, pin):
                    continue
                master = components[instance]["master"]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance))
                elif master == PARTITION_MASTER and pin.startswith("scan_in"):
                    found.append(("partition", (instance, pin)))
                elif PASS_THROUGH.match(master):
                    output = output_of(instance)
                    if output and (instance, output) in net_of:
                        queue.append(net_of[(instance, output)])
        return found

    chains = []
    on_chain = set()
    for chain in range(chain_count):
        start = f"scan_in[{chain}]"
        net_name = net_of.get(("PIN", start))
        flops = 0
        problem = None
        end = None
        steps = 0
        while problem is None and end is None:
            if net_name is None:
                problem = f"{start} has no net" if steps == 0 else f"chain {chain} stops after {flops} flops"
                break
            found = next_elements(net_name)
            if not found:
                problem = (f"{start} reaches no scan flop, so the chains are not stitched"
                           if steps == 0 else f"chain {chain} stops at net {net_name} after {flops} flops")
            elif len(found) > 1:
                problem = f"chain {chain} forks at net {net_name}"
            else:
                kind, element = found[0]
                if kind == "end":
                    end = element
                elif kind == "flop":
                    if element in on_chain:
                        problem = f"chain {chain} meets {element} a second time"
                        break
                    on_chain.add(element)
                    flops += 1
                    qn = macros[components[element]["master"]]["pins"]
                    output = "QN" if "QN" in qn else "Q"
                    net_name = net_of.get((element, output))
                else:
                    instance, pin = element
                    index = int(re.search(r"\[(\d+)\]", pin).group(1))
                    if partition_chains is None:
                        problem = f"chain {chain} enters {instance} without its chain lengths"
                        break
                    flops += partition_chains[index]
                    net_name = net_of.get((instance, f"scan_out[{index}]"))
            steps += 1
        if end is not None and end != f"scan_out[{chain}]":
            problem = f"chain {chain} ends at {end}"
        chains.append((flops, end, problem))
    return chains, on_chain


def chain_lengths(design, macros, expected, partition_chains=None):
    """Flop count of each chain, or None and the reason."""
    ports = [name for name in design["pins"] if re.fullmatch(r"scan_in\[\d+\]", name)]
    if len(ports) != expected:
        return None, f"{len(ports)} scan_in ports, the plan has {expected} chains"
    chains, on_chain = trace_chains(design, macros, expected, partition_chains)
    problems = [problem for _, _, problem in chains if problem]
    if problems:
        text = problems[0]
        if not design["scanchains"]:
            text = "no SCANCHAINS section and " + text
        if len(problems) > 1:
            text += f" ({len(problems) - 1} more chains fail)"
        return None, text
    chained_spares = [name for name in on_chain if is_spare(name)]
    if chained_spares:
        return None, f"{len(chained_spares)} spare flops on a chain ({listed(chained_spares)})"
    scan_flops = [name for name, component in design["components"].items()
                  if SCAN_FLOP.match(component["master"]) and not is_spare(name)]
    left_out = [name for name in scan_flops if name not in on_chain]
    if left_out:
        return None, f"{len(left_out)} scan flops on no chain ({listed(left_out)})"
    return [flops for flops, _, _ in chains], None


def check_scan_chains(report, design, macros, expected, partition_chains=None):
    lengths, problem = chain_lengths(design, macros, expected, partition_chains)
    if lengths is None:
        report.check(False, "scan chains", problem)
        return None

    # The shift takes as many cycles as the longest chain. At the top the
    # partition chains are fixed, so the best case is the longer of the
    # longest partition chain and an even share of all flops.
    even_share = -(-sum(lengths) // len(lengths))
    best = max([even_share] + list(partition_chains or []))
    balance = max(lengths) / best if best else float("inf")
    text = (f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
            f"longest {balance:.3f} x the best case of {best} (limit {CHAIN_BALANCE})")
    report.check(balance <= CHAIN_BALANCE, "scan chains", text)
    return lengths


# ==============================================================================
# Spare cells
# ==============================================================================

def spare_plan(settings):
    """Expected spare cells by name, as (kind, master, group), and the plan's figures."""
    missing = [name for name in SPARE_SETTINGS if name not in settings]
    if missing:
        raise ReadError(f"spare settings not given: {' '.join(missing)}")
    kinds = {}
    for entry in settings["SPARE_GROUP"].split():
        fields = entry.split(":")
        if len(fields) != 3 or not fields[2].isdigit():
            raise ReadError(f"SPARE_GROUP entry '{entry}' is not kind:cell:count")
        kinds[fields[0]] = (fields[1], int(fields[2]))
    grid = settings["SPARE_GRID"].split()
    if len(grid) != 2 or not all(value.isdigit() for value in grid):
        raise ReadError(f"SPARE_GRID '{settings['SPARE_GRID']}' is not columns and rows")
    groups = int(grid[0]) * int(grid[1]) + len(settings["SPARE_REGIONS"].split())
    ties = int(settings["SPARE_TIES"])

    cells = {}
    for group in range(groups):
        prefix = f"spare_g{group:02d}"
        for kind, (master, count) in kinds.items():
            for index in range(count):
                cells[f"{prefix}_{kind}{index}"] = (kind, master, group)
        for index in range(ties):
            cells[f"{prefix}_tie{index}"] = ("tie", settings["SPARE_TIE_CELL"], group)
    return {"kinds": kinds, "groups": groups, "ties": ties, "cells": cells,
            "fanout": int(settings["SPARE_TIE_FANOUT"]), "reach": float(settings["SPARE_REACH"])}


def inside_area(box, area):
    x1, y1, x2, y2 = area["box"]
    margin = 1e-6
    if box[0] < x1 - margin or box[1] < y1 - margin or box[2] > x2 + margin or box[3] > y2 + margin:
        return False
    return not any(overlaps(box, hole) for hole in area["holes"])


def area_samples(area):
    """Sample points of the area, at most REACH_STEP apart, that a row covers.

    Points outside every row, such as a macro's halo or the gap between two
    macros, can hold no cell, so no ECO ever needs a spare there. A point on
    the edge of a hole or a row belongs to the area.
    """
    x1, y1, x2, y2 = area["box"]
    columns = max(1, math.ceil((x2 - x1) / REACH_STEP))
    rows = max(1, math.ceil((y2 - y1) / REACH_STEP))
    xs = [x1 + (x2 - x1) * index / columns for index in range(columns + 1)]
    samples = []
    for row in range(rows + 1):
        y = y1 + (y2 - y1) * row / rows
        holes = [hole for hole in area["holes"] if hole[1] < y < hole[3]]
        spans = [(box[0], box[2]) for box in area["rows"] if box[1] <= y <= box[3]]
        free = [any(left <= x <= right for left, right in spans) and not any(hole[0] < x < hole[2] for hole in holes)
                for x in xs]
        samples.append((y, free))
    return xs, samples


def farthest_point(xs, samples, centres):
    """The largest Manhattan distance from a sample to its nearest centre, and that sample.

    Along each row the distance is the lower envelope of one V per centre,
    taken in one sweep from each side.
    """
    worst = (0.0, None)
    by_x = sorted(centres)
    for y, free in samples:
        costs = [(cx, abs(y - cy)) for cx, cy in by_x]
        from_west = []
        running = math.inf
        index = 0
        for x in xs:
            while index < len(costs) and costs[index][0] <= x:
                running = min(running, costs[index][1] - costs[index][0])
                index += 1
            from_west.append(x + running)
        running = math.inf
        index = len(costs) - 1
        for column in range(len(xs) - 1, -1, -1):
            x = xs[column]
            while index >= 0 and costs[index][0] >= x:
                running = min(running, costs[index][1] + costs[index][0])
                index -= 1
            distance = min(from_west[column], running - x)
            if free[column] and distance > worst[0]:
                worst = (distance, (x, y))
    return worst


def read_used_spares(path):
    """Instance names of a list of used spares, one a line, '#' starting a comment."""
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot open the used spare list {path}: {error.strerror}")
    names = []
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if len(words) > 1:
                raise ReadError(f"{path} line {number}: more than one name")
            names += words
    return names


def check_spares(report, design, macros, settings, area, used=None):
    items = SPARE_ITEMS + ((USED_ITEM,) if used is not None else ())
    try:
        plan = spare_plan(settings)
        if area is None:
            raise ReadError("the standard-cell area is unknown")
    except (ReadError, ValueError) as error:
        for item in items:
            report.check(False, item, str(error))
        return
    components = design["components"]
    expected = plan["cells"]
    taken = set(used or ())

    # Names and masters
    found = {name for name in components if name.startswith("spare_")}
    missing = sorted(name for name in expected if name not in components)
    unexpected = sorted(found - set(expected))
    resized = sorted(f"{name} {components[name]['master']}" for name in found & set(expected)
                     if components[name]["master"] != expected[name][1])
    kept = {name: expected[name] for name in found & set(expected)
            if components[name]["master"] == expected[name][1]}
    per_group = [(kind, count) for kind, (_, count) in plan["kinds"].items()] + [("tie", plan["ties"])]
    counts = []
    used_counts = []
    for kind, count in per_group:
        have = sum(1 for entry in kept.values() if entry[0] == kind)
        counts.append(f"{kind} {have}/{plan['groups'] * count}")
        in_use = sum(1 for name, entry in kept.items() if entry[0] == kind and name in taken)
        if in_use:
            used_counts.append(f"{kind} {in_use}")
    problems = []
    if missing:
        problems.append(f"{len(missing)} missing ({listed(missing)})")
    if resized:
        problems.append(f"{len(resized)} with another cell ({listed(resized)})")
    if unexpected:
        problems.append(f"{len(unexpected)} not in the plan ({listed(unexpected)})")
    text = f"{plan['groups']} groups: " + ", ".join(counts)
    if used is not None:
        text += "; used " + (", ".join(used_counts) if used_counts else "none")
    if problems:
        text += "; " + "; ".join(problems)
    report.check(not problems, "spare counts", text)

    # Placement inside the standard-cell area
    boxes = {name: component_box(components[name], macros) for name in kept}
    outside = sorted(name for name, box in boxes.items() if box is None or not inside_area(box, area))
    x1, y1, x2, y2 = area["box"]
    blocks = len(area["holes"])
    text = (f"{len(kept)} spare cells inside {x1:.3f}..{x2:.3f} x {y1:.3f}..{y2:.3f} um "
            f"less {blocks} {'block' if blocks == 1 else 'blocks'}")
    if outside:
        text = f"{len(outside)} spare cells unplaced or outside the standard-cell area ({listed(outside)})"
    report.check(not outside, "spare placement", text)

    # Reach of each kind over the spares still free, since a later fix can
    # take only those
    xs, samples = area_samples(area)
    reaches = []
    far = []
    worst = (0.0, None, None)
    for kind in plan["kinds"]:
        of_kind = [name for name, box in boxes.items() if box is not None and kept[name][0] == kind]
        free = [name for name in of_kind if name not in taken]
        centres = [((boxes[name][0] + boxes[name][2]) / 2, (boxes[name][1] + boxes[name][3]) / 2) for name in free]
        left = f" ({len(free)} of {len(of_kind)} free)" if len(free) < len(of_kind) else ""
        if not centres:
            reaches.append(f"{kind} none{left}")
            far.append(kind)
            continue
        distance, point = farthest_point(xs, samples, centres)
        reaches.append(f"{kind} {distance:.1f}{left}")
        if distance > worst[0]:
            worst = (distance, kind, point)
        if distance > plan["reach"]:
            far.append(f"{kind} {distance:.1f} um at ({point[0]:.1f}, {point[1]:.1f})")
    over = " over the unused spares" if used is not None else ""
    text = f"limit {plan['reach']:g} um{over}, sampled every {REACH_STEP:g} um: " + ", ".join(reaches)
    if worst[2] is not None:
        text += f"; worst {worst[1]} at ({worst[2][0]:.1f}, {worst[2][1]:.1f})"
    if far:
        text = f"beyond {plan['reach']:g} um: " + listed(far, 10) + "; " + text
    report.check(not far, "spare reach", text)

    # Tie cells and their loads
    net_of = {}
    for net_name, net in design["nets"].items():
        for connection in net["connections"]:
            net_of[connection] = net_name

    def pins_of(name, direction):
        master = macros.get(components[name]["master"])
        if master is None:
            raise ReadError(f"no LEF for master {components[name]['master']}")
        return [(pin_name, pin) for pin_name, pin in master["pins"].items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]

    def pin_of(instance, pin):
        if instance == "PIN":
            return design["pins"].get(pin)
        component = components.get(instance)
        if component is None:
            return None
        return macros.get(component["master"], {"pins": {}})["pins"].get(pin)

    def drivers(net_name):
        found = []
        for instance, pin in design["nets"][net_name]["connections"]:
            lef_pin = pin_of(instance, pin)
            direction = lef_pin["direction"] if lef_pin else ""
            if direction == "INOUT" or direction == ("INPUT" if instance == "PIN" else "OUTPUT"):
                found.append((instance, pin))
        return found

    def base_input(instance, pin):
        lef_pin = pin_of(instance, pin)
        return (instance != "PIN" and not is_spare(instance) and lef_pin is not None
                and lef_pin["direction"] == "INPUT")

    gates = {name for name, entry in kept.items() if entry[0] != "tie"}
    named = {name for name in found & set(expected) if expected[name][0] != "tie"}
    tie_nets = {}
    loads = []
    freed = []
    problems = []
    for name in sorted(name for name, entry in kept.items() if entry[0] == "tie"):
        outputs = pins_of(name, "OUTPUT")
        net_name = net_of.get((name, outputs[0][0])) if outputs else None
        if net_name is None:
            problems.append(f"{name} drives no net")
            continue
        if net_name != f"{name}_low":
            problems.append(f"{name} drives {net_name}")
        tie_nets[net_name] = name
        sinks = [connection for connection in design["nets"][net_name]["connections"]
                 if connection != (name, outputs[0][0])]
        loads.append((len(sinks), name))
        if len(sinks) > plan["fanout"]:
            problems.append(f"{name} drives {len(sinks)} pins (limit {plan['fanout']})")
        strangers = []
        for instance, pin in sinks:
            if instance in named and pin in dict(pins_of(instance, "INPUT")):
                continue
            # A cut of the ECO may leave a base cell's input to a spare tie
            if used is not None and base_input(instance, pin):
                freed.append(f"{instance}/{pin} on {net_name}")
                continue
            strangers.append(f"{instance}/{pin}")
        if strangers:
            problems.append(f"{net_name} reaches {listed(strangers, 2)}, not a spare input")
    text = "no tie cell kept"
    if loads:
        text = (f"{len(loads)} tie cells drive {min(loads)[0]} to {max(loads)[0]} "
                f"{'inputs' if used is not None else 'spare inputs'} each (limit {plan['fanout']})")
        if used is not None:
            text += f", {len(freed)} of them base-cell inputs" + (f" ({listed(freed, 8)})" if freed else "")
    if problems:
        text = f"{len(problems)} problems: " + listed(problems, 3)
    report.check(bool(loads) and not problems, "spare tie fanout", text)

    # Inputs held, clocks on the tree, outputs open
    def is_clock_net(net_name):
        for instance, pin in design["nets"][net_name]["connections"]:
            if instance == "PIN" or is_spare(instance) or instance not in components:
                continue
            master = components[instance]["master"]
            lef_pin = macros.get(master, {"pins": {}})["pins"].get(pin)
            if (lef_pin is not None and lef_pin["use"] == "CLOCK") or (master == PARTITION_MASTER and pin == "clk"):
                return True
        return False

    def clocks_registers(net_name):
        for instance, pin in design["nets"][net_name]["connections"]:
            if instance in components and not is_spare(instance) and STORAGE.match(components[instance]["master"]):
                lef_pin = pin_of(instance, pin)
                if lef_pin is not None and lef_pin["use"] == "CLOCK":
                    return True
        return False

    def tree_root(net_name):
        """The first net above this one that no buffer or inverter drives."""
        seen = set()
        while net_name not in seen:
            seen.add(net_name)
            sources = drivers(net_name)
            if len(sources) != 1 or sources[0][0] == "PIN":
                break
            instance = sources[0][0]
            if not CLOCK_BUFFER.match(components[instance]["master"]):
                break
            inputs = pins_of(instance, "INPUT")
            above = net_of.get((instance, inputs[0][0])) if len(inputs) == 1 else None
            if above is None:
                break
            net_name = above
        return net_name

    # A used flop may have been moved on the metal layers, so its clock is held
    # to a leaf of the tree that the free spare flops hang from, as the flow
    # picks them: a net driven by a buffer or inverter that clocks registers.
    def clock_pin(name):
        return next((pin_name for pin_name, pin in pins_of(name, "INPUT") if pin["use"] == "CLOCK"), None)

    roots = set()
    for name in gates - taken:
        pin_name = clock_pin(name)
        net_name = net_of.get((name, pin_name)) if pin_name else None
        if net_name is not None and net_name not in tie_nets:
            roots.add(tree_root(net_name))

    def leaf_problem(net_name):
        sources = drivers(net_name)
        if len(sources) != 1 or sources[0][0] == "PIN" or is_spare(sources[0][0]) \
                or not CLOCK_BUFFER.match(components[sources[0][0]]["master"]):
            return "not driven by a tree buffer"
        if not clocks_registers(net_name):
            return "clocks no register"
        if not roots:
            return "no free spare flop shows the register tree"
        if tree_root(net_name) not in roots:
            return f"below {tree_root(net_name)}, not the register tree of {listed(roots, 2)}"
        return None

    tied = 0
    driven = 0
    clocks = set()
    problems = []
    for name in sorted(gates):
        group = kept[name][2]
        for pin_name, pin in pins_of(name, "INPUT"):
            net_name = net_of.get((name, pin_name))
            if net_name is None:
                problems.append(f"{name}/{pin_name} floating")
            elif pin["use"] == "CLOCK":
                if net_name in tie_nets or not is_clock_net(net_name):
                    problems.append(f"{name}/{pin_name} on {net_name}, not a register clock")
                elif name in taken and leaf_problem(net_name):
                    problems.append(f"{name}/{pin_name} on {net_name}, {leaf_problem(net_name)}")
                else:
                    clocks.add(net_name)
            elif net_name in tie_nets:
                if kept[tie_nets[net_name]][2] != group:
                    problems.append(f"{name}/{pin_name} tied by {tie_nets[net_name]} of another group")
                else:
                    tied += 1
            elif name not in taken:
                problems.append(f"{name}/{pin_name} on {net_name}, not a spare tie net")
            elif not drivers(net_name):
                problems.append(f"{name}/{pin_name} on {net_name}, which has no driver")
            else:
                driven += 1
        for pin_name, _ in pins_of(name, "OUTPUT"):
            net_name = net_of.get((name, pin_name))
            if net_name is None or len(design["nets"][net_name]["connections"]) <= 1:
                continue
            if name not in taken:
                problems.append(f"{name}/{pin_name} drives {net_name}")
                continue
            others = [f"{instance}/{pin}" for instance, pin in drivers(net_name) if (instance, pin) != (name, pin_name)]
            if others:
                problems.append(f"{name}/{pin_name} drives {net_name} against {listed(others, 2)}")
    flops = sum(1 for name in gates if clock_pin(name))
    text = (f"{len(gates)} spare gates and flops: {tied} inputs tied in their group, {flops} flop clocks "
            f"on {len(clocks)} register clock nets, outputs open")
    if used is not None:
        text = (f"{len(gates)} spare gates and flops, {len(gates & taken)} used: {tied} inputs tied in their group, "
                f"{driven} on driven signal nets, {flops} flop clocks on {len(clocks)} register clock nets, "
                "outputs of the unused open")
    if problems:
        text = f"{len(problems)} problems: " + listed(problems, 3)
    report.check(bool(gates) and not problems, "spare inputs", text)

    # The list itself: spares by name, each really taken
    if used is None:
        return
    problems = []
    repeated = sorted({name for name in used if used.count(name) > 1})
    if repeated:
        problems.append(f"listed twice: {listed(repeated)}")
    groups = {}
    for name in dict.fromkeys(used):
        entry = expected.get(name)
        if entry is None or entry[0] == "tie":
            problems.append(f"{name} is not a spare gate or flop")
            continue
        if name not in kept:
            problems.append(f"{name} is not in the layout as {entry[1]}")
            continue
        groups[f"spare_g{entry[2]:02d}"] = groups.get(f"spare_g{entry[2]:02d}", 0) + 1
        signal = [pin_name for pin_name, pin in pins_of(name, "INPUT")
                  if pin["use"] != "CLOCK" and net_of.get((name, pin_name)) not in tie_nets]
        output = [pin_name for pin_name, _ in pins_of(name, "OUTPUT")
                  if net_of.get((name, pin_name)) and len(design["nets"][net_of[(name, pin_name)]]["connections"]) > 1]
        if not signal and not output:
            problems.append(f"{name} is not used: inputs tied and output open")
        elif not output:
            problems.append(f"{name} has {' '.join(signal)} on signal nets and its output open")
    text = f"{len(used)} listed, none used"
    if groups:
        text = (f"{sum(groups.values())} spares in {len(groups)} groups ("
                + ", ".join(f"{group} {count}" for group, count in sorted(groups.items())) + ")")
    if problems:
        text = f"{len(problems)} problems: " + listed(problems, 3)
    report.check(not problems, USED_ITEM, text)


# ==============================================================================
# Register files
# ==============================================================================

def check_register_file_column(report, design, boxes, core, macros):
    """Base outline: one column against the west edge."""
    components = design["components"]
    column = sorted((name for name, component in components.items() if component["master"] == COLUMN_MASTER),
                    key=lambda name: -boxes[name][1] if boxes[name] else 0)
    problems = []
    if len(column) != COLUMN_COUNT:
        problems.append(f"{len(column)} {COLUMN_MASTER}, the plan has {COLUMN_COUNT}")
    placed = [name for name in column if boxes[name]]
    if len({round(boxes[name][0], 3) for name in placed}) > 1:
        problems.append("not in one column")
    for name in placed:
        box = boxes[name]
        if box[0] - core[0] > MACRO_EDGE_TOLERANCE:
            problems.append(f"{name} {box[0] - core[0]:.2f} um from the west edge")
        side = pin_side(components[name], macros)
        if side != "east":
            problems.append(f"{name} ({components[name]['orient']}) has its pins facing {side}")
    delay = [name for name in placed if re.search("delay", name)]
    if len(delay) != 2 or set(delay) != set(placed[:2]):
        problems.append("the delay line is not at the north end of the column")
    orients = " ".join(sorted({components[name]["orient"] for name in placed}))
    text = f"{len(placed)} {COLUMN_MASTER} in {orients} against the west edge, delay line north, pins east"
    if problems:
        text = "; ".join(problems)
    report.check(not problems, "register file column", text)


def column_channel(macros, sites, design, pitches, share):
    """The least channel between two columns, its width before the site grid, and the pin count.

    The outer column's signal pins share out over the given share of the
    vertical tracks of the channel, and the inner column's west edge stands
    on the site grid, as the floorplan places it.
    """
    master = macros.get(COLUMN_MASTER)
    if master is None:
        raise ReadError(f"no LEF for {COLUMN_MASTER}")
    pins = sum(1 for pin in master["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    missing = [layer for layer in CHANNEL_LAYERS if not pitches.get(layer)]
    if missing:
        raise ReadError(f"no PITCH for {' '.join(missing)} in the LEFs, the channel between the columns is unknown")
    if not design["rows"] or design["rows"][0][2] not in sites:
        raise ReadError(f"{design['path']}: no site of the rows, the channel between the columns is unknown")
    site = sites[design["rows"][0][2]][0]
    least = pins / (share * sum(1 / pitches[layer] for layer in CHANNEL_LAYERS))
    snapped = math.ceil((master["width"] + least) / site - 1e-9) * site - master["width"]
    return snapped, least, pins


def check_register_file_columns(report, design, boxes, core, sites, macros, pitches, floorplan):
    """Outline B: columns of two against the west edge, a channel between each two."""
    components = design["components"]
    item = "register file columns"
    count = floorplan["columns"]
    required, least, pins = column_channel(macros, sites, design, pitches, floorplan["channel_share"])
    names = [name for name, component in components.items() if component["master"] == COLUMN_MASTER]
    placed = [name for name in names if boxes[name]]
    problems = []
    if len(names) != COLUMN_COUNT:
        problems.append(f"{len(names)} {COLUMN_MASTER}, the plan has {COLUMN_COUNT}")

    # Columns from the west, each from the north
    columns = {}
    for name in placed:
        columns.setdefault(round(boxes[name][0], 3), []).append(name)
    columns = [sorted(columns[x], key=lambda name: -boxes[name][1]) for x in sorted(columns)]
    shaped = len(columns) == count and all(len(column) == 2 for column in columns)
    if not shaped:
        problems.append(f"{len(placed)} placed in {len(columns)} "
                        f"{'column' if len(columns) == 1 else 'columns'} of "
                        f"{'/'.join(str(len(column)) for column in columns)}, {FLOORPLAN_SETTING} gives "
                        f"{count} columns of 2")

    for name in placed:
        side = pin_side(components[name], macros)
        if side != "east":
            problems.append(f"{name} ({components[name]['orient']}) has its pins facing {side}")

    channel = 0.0
    if shaped:
        west = boxes[columns[0][0]][0] - core[0]
        if west > MACRO_EDGE_TOLERANCE:
            problems.append(f"outer column {west:.2f} um from the west edge")
        for column in columns:
            north, south = column
            if not re.search("delay", north) or re.search("delay", south):
                problems.append(f"{north} north of {south}, the plan has the delay line north")
            if core[3] - boxes[north][3] > MACRO_EDGE_TOLERANCE:
                problems.append(f"{north} {core[3] - boxes[north][3]:.2f} um below the north edge")
            if boxes[south][1] - core[1] > MACRO_EDGE_TOLERANCE:
                problems.append(f"{south} {boxes[south][1] - core[1]:.2f} um above the south edge")
        channel = min(boxes[inner[0]][0] - max(boxes[name][2] for name in outer)
                      for outer, inner in zip(columns, columns[1:]))
        if channel < required - 1e-6:
            problems.append(f"channel {channel:.3f} um, below {required:.3f} um for {pins} signal pins")

    orients = " ".join(sorted({components[name]["orient"] for name in placed}))
    text = (f"{count} columns of 2 {COLUMN_MASTER} in {orients} against the west edge, delay line north and product "
            f"history south in each, pins east, channel {channel:.3f} um "
            f"(at least {required:.3f} um for {pins} signal pins, {least:.3f} um before the site grid)")
    if problems:
        text = "; ".join(problems)
    report.check(not problems, item, text)


# ==============================================================================
# Partition
# ==============================================================================

def check_partition(report, design, sites, macros, settings, goals, floorplan, pitches, used_spares=None,
                    routed=False):
    core = core_box(design, sites)
    die = design["die"]
    components = design["components"]
    boxes = {name: component_box(component, macros) for name, component in components.items()}
    unplaced = [name for name, box in boxes.items() if box is None]
    if unplaced:
        report.check(False, "placement", f"{len(unplaced)} instances unplaced ({listed(unplaced)})")

    # Die area
    width, height = die[2] - die[0], die[3] - die[1]
    limit, source = goals[AREA_GOAL]
    report.check(width * height <= limit, "die area",
                 f"{width * height:,.1f} um2, die {width:.3f} x {height:.3f} um (limit {limit:,.10g} in {source})")

    # Utilization
    # Filler and decap cells of a routed layout only fill the rows, so they
    # are left out.
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(macros[component["master"]]["width"] * macros[component["master"]]["height"]
               for component in components.values() if macros[component["master"]]["class"] != "CORE SPACER")
    utilization = 100.0 * used / core_area
    low, high = UTILIZATION_TARGET - UTILIZATION_BAND, UTILIZATION_TARGET + UTILIZATION_BAND
    setting = settings.get("CORE_UTILIZATION")
    text = (f"{utilization:.1f} % of a {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um core "
            f"(target {UTILIZATION_TARGET:g} % within {UTILIZATION_BAND:g} point, setting {setting})")
    # Clock tree, repair and hold buffers come after placement, so the lower
    # end binds only on the routed layout.
    passed = utilization <= high and (utilization >= low or not routed)
    if not routed:
        text += ", placed, upper end only"
    if setting is None or float(setting) > UTILIZATION_TARGET:
        passed = False
        text += ", setting above the plan or not given"
    report.check(passed, "utilization", text)

    if floorplan["columns"] == 1:
        check_register_file_column(report, design, boxes, core, macros)
    else:
        check_register_file_columns(report, design, boxes, core, sites, macros, pitches, floorplan)

    # Trace SRAM at the south end of the east edge
    trace = [name for name, component in components.items() if component["master"] == TRACE_MASTER]
    trace_top = None
    if len(trace) != 1 or boxes[trace[0]] is None:
        report.check(False, "trace SRAM", f"{len(trace)} placed {TRACE_MASTER}, the plan has one")
    else:
        name = trace[0]
        box = boxes[name]
        trace_top = box[3]
        side = pin_side(components[name], macros)
        problems = []
        if core[2] - box[2] > MACRO_EDGE_TOLERANCE:
            problems.append(f"{core[2] - box[2]:.2f} um from the east edge")
        if box[1] - core[1] > MACRO_EDGE_TOLERANCE:
            problems.append(f"{box[1] - core[1]:.2f} um above the south edge")
        if side != "west":
            problems.append(f"pins facing {side} in {components[name]['orient']}")
        text = f"{name} at ({box[0]:.3f}, {box[1]:.3f}) in {components[name]['orient']}, pins west"
        if problems:
            text = f"{name} " + "; ".join(problems)
        report.check(not problems, "trace SRAM", text)

    # Pin sides
    wrong = []
    counted = 0
    for name, pin in design["pins"].items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        centre = pin_centre(pin)
        if centre is None:
            wrong.append(f"{name} unplaced")
            continue
        side, distance = nearest_side(centre[0], centre[1], die)
        if distance > PIN_EDGE_TOLERANCE:
            side = "inside"
        counted += 1
        if name.startswith("sc_"):
            if side != "north":
                wrong.append(f"{name} {side}")
        elif re.match(r"(clk|rst_n|rpt_|cfg_|scan_)", name):
            if side != "east":
                wrong.append(f"{name} {side}")
            elif trace_top is not None and centre[1] < trace_top:
                wrong.append(f"{name} beside the trace SRAM")
        else:
            wrong.append(f"{name} has no edge in the plan")
    text = f"{counted} pins, sc_* north, the rest east above the trace SRAM"
    if wrong:
        text = f"{len(wrong)} of {counted} pins misplaced: {listed(wrong)}"
    report.check(not wrong, "pin sides", text)

    check_routing_layers(report, "partition", design, settings)
    check_scan_flops(report, design)
    lengths = check_scan_chains(report, design, macros, PARTITION_CHAINS)

    # Spares over the core less the macros
    blocks = [box for name, box in boxes.items()
              if box and macros[components[name]["master"]]["class"].startswith("BLOCK")]
    check_spares(report, design, macros, settings, {"box": core, "holes": blocks, "rows": row_boxes(design, sites)},
                 used_spares)
    return lengths


# ==============================================================================
# Top level
# ==============================================================================

def check_top(report, design, sites, macros, settings, partition_design, outline, goals, used_spares=None):
    # Without the partition's LEF its size and pin directions come from its DEF
    if PARTITION_MASTER not in macros:
        x1, y1, x2, y2 = partition_design["die"]
        pins = {name: {"direction": pin["direction"], "use": pin["use"], "rects": []}
                for name, pin in partition_design["pins"].items() if pin["direction"]}
        macros[PARTITION_MASTER] = {"width": x2 - x1, "height": y2 - y1, "class": "BLOCK", "pins": pins}
    core = core_box(design, sites)
    die = design["die"]
    components = design["components"]
    boxes = {name: component_box(component, macros) for name, component in components.items()}

    # Die area and height
    width, height = die[2] - die[0], die[3] - die[1]
    limit, source = goals[AREA_GOAL]
    report.check(width * height <= limit, "die area",
                 f"{width * height:,.1f} um2, die {width:.3f} x {height:.3f} um (limit {limit:,.10g} in {source})")
    if HEIGHT_GOAL in goals:
        limit, source = goals[HEIGHT_GOAL]
        report.check(height <= limit, "die height",
                     f"{height:.3f} um with partition dies of {macros[PARTITION_MASTER]['height']:.3f} um "
                     f"(limit {limit:g} for outline {outline.upper()} in {source})")

    # Partitions and their orientation
    partitions = {}
    for name, component in components.items():
        match = re.fullmatch(r"u_sc(\d+)", name)
        if component["master"] == PARTITION_MASTER and match and boxes[name]:
            partitions[int(match.group(1))] = name
    if sorted(partitions) != list(range(8)):
        report.check(False, "partitions", f"placed {PARTITION_MASTER} instances {sorted(partitions)}, "
                     "the plan has u_sc0 to u_sc7")
        return
    wrong = []
    for index, name in partitions.items():
        expected = ("N",) if index < 4 else ("FN",)
        if components[name]["orient"] not in expected:
            wrong.append(f"{name} {components[name]['orient']}")
    report.check(not wrong, "partition orientation",
                 "u_sc0..u_sc3 R0, u_sc4..u_sc7 MY" if not wrong else f"expected R0 west and MY east: {listed(wrong)}")

    # Mirror symmetry about the spine axis
    box = {index: boxes[name] for index, name in partitions.items()}
    spine = (box[3][2], box[4][0])
    axis = (spine[0] + spine[1]) / 2
    errors = []
    for index in range(4):
        west, east = box[index], box[7 - index]
        centre = ((west[0] + west[2]) / 2 + (east[0] + east[2]) / 2) / 2
        errors.append(max(abs(centre - axis), abs(west[1] - east[1])))
    order_ok = all(box[index][2] <= box[index + 1][0] for index in range(7))
    text = f"pairs within {max(errors):.3f} um of the axis at x {axis:.3f} um"
    if not order_ok:
        text = "partitions not in index order from west to east"
    report.check(order_ok and max(errors) <= SYMMETRY_TOLERANCE, "mirror symmetry", text)

    # Channels
    widths = {"west": box[0][0] - core[0], "east": core[2] - box[7][2]}
    for index in list(range(3)) + list(range(4, 7)):
        widths[f"{index}-{index + 1}"] = box[index + 1][0] - box[index][2]
    widths["north"] = core[3] - max(item[3] for item in box.values())
    widths["south"] = min(item[1] for item in box.values()) - core[1]
    wide = [f"{name} {width:.2f}" for name, width in widths.items() if width > CHANNEL_LIMIT]
    for key in ("TOP_CHANNEL", "TOP_WEST_CHANNEL", "TOP_NORTH_CHANNEL"):
        if key not in settings or float(settings[key]) > CHANNEL_LIMIT:
            wide.append(f"{key} {settings.get(key, 'not given')}")
    text = (f"widest {max(widths.values()):.2f} um (limit {CHANNEL_LIMIT:g}), spine with its channels "
            f"{spine[1] - spine[0]:.2f} um")
    if wide:
        text = "too wide: " + listed(wide, 8)
    report.check(not wide, "channels", text)

    # PLL
    plls = [name for name, component in components.items() if component["master"] == PLL_MASTER and boxes[name]]
    pll_box = None
    if len(plls) != 1:
        report.check(False, "PLL position", f"{len(plls)} placed {PLL_MASTER}, the plan has one")
    else:
        pll = plls[0]
        pll_box = boxes[pll]
        problems = []
        if not (spine[0] <= pll_box[0] and pll_box[2] <= spine[1]):
            problems.append("outside the spine")
        north_gap = die[3] - pll_box[3]
        if north_gap > PLL_NORTH_LIMIT:
            problems.append(f"{north_gap:.2f} um below the north edge (limit {PLL_NORTH_LIMIT:g})")
        side = pin_side(components[pll], macros)
        if side != "south":
            problems.append(f"pins facing {side}")
        ref_clk = design["pins"].get("ref_clk")
        centre = pin_centre(ref_clk) if ref_clk else None
        if centre is None or not pll_box[0] <= centre[0] <= pll_box[2]:
            problems.append("ref_clk pin not above it")
        text = f"{pll} {north_gap:.2f} um below the north edge, under ref_clk, pins south"
        if problems:
            text = f"{pll} " + "; ".join(problems)
        report.check(not problems, "PLL position", text)

    # PLL halo
    if pll_box:
        halo = PLL_HALO
        halo_box = (pll_box[0] - halo, pll_box[1] - halo, pll_box[2] + halo, pll_box[3] + halo)
        inside = [name for name, cell_box in boxes.items()
                  if cell_box and name != plls[0] and overlaps(cell_box, halo_box)]
        setting = settings.get("TOP_PLL_HALO")
        text = f"no cell within {halo:g} um of the PLL (setting {setting})"
        passed = not inside and setting is not None and float(setting) >= halo
        if inside:
            text = f"{len(inside)} cells in the {halo:g} um halo: {listed(inside)}"
        elif not passed:
            text += ", setting below the plan or not given"
        report.check(passed, "PLL halo", text)

    # Port sides
    wrong = []
    counted = 0
    for name, pin in design["pins"].items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        centre = pin_centre(pin)
        if centre is None:
            wrong.append(f"{name} unplaced")
            continue
        side, distance = nearest_side(centre[0], centre[1], die)
        if distance > PIN_EDGE_TOLERANCE:
            side = "inside"
        counted += 1
        north = re.match(r"north_sc(\d+)_", name)
        forwarded = re.match(r"north_sc(\d+)_clk_out$", name)
        if forwarded:
            # Above the channel on the partition's spine-facing side
            span = box.get(int(forwarded.group(1)))
            channel = None
            if span is not None:
                toward_spine = (spine[0] + spine[1]) / 2 > (span[0] + span[2]) / 2
                if toward_spine:
                    channel = (span[2], span[2] + CHANNEL_LIMIT)
                else:
                    channel = (span[0] - CHANNEL_LIMIT, span[0])
            if side != "north" or channel is None or not channel[0] < centre[0] < channel[1]:
                wrong.append(f"{name} {side} at x {centre[0]:.2f}")
        elif north:
            span = box.get(int(north.group(1)))
            if side != "north" or span is None or not span[0] <= centre[0] <= span[2]:
                wrong.append(f"{name} {side} at x {centre[0]:.2f}")
        elif name == "ref_clk":
            if side != "north":
                wrong.append(f"{name} {side}")
        elif name.startswith("south_"):
            if side != "south" or not spine[0] <= centre[0] <= spine[1]:
                wrong.append(f"{name} {side} at x {centre[0]:.2f}")
        elif re.match(r"(reg_|scan_|core_rst_n$|pll_bypass$)", name):
            if side != "west":
                wrong.append(f"{name} {side}")
        else:
            wrong.append(f"{name} has no edge in the plan")
    text = (f"{counted} ports, north_sc<k>_* above partition k and its clock above the channel on its "
            "spine-facing side, south_* at the spine, control west")
    if wrong:
        text = f"{len(wrong)} of {counted} ports misplaced: {listed(wrong)}"
    report.check(not wrong, "port sides", text)

    check_routing_layers(report, "top", design, settings)
    check_scan_flops(report, design)

    partition_chains, problem = chain_lengths(partition_design, macros, PARTITION_CHAINS)
    if partition_chains is None:
        report.check(False, "scan chains", f"partition chains do not trace: {problem}")
    else:
        check_scan_chains(report, design, macros, TOP_CHAINS, partition_chains)

    # Spares over the spine, between the channels either side of it, less the
    # PLL and its halo
    area = None
    channel, halo = settings.get("TOP_CHANNEL"), settings.get("TOP_PLL_HALO")
    if pll_box and channel is not None and halo is not None:
        west = max((item[2] for item in box.values() if item[2] <= pll_box[0]), default=None)
        east = min((item[0] for item in box.values() if item[0] >= pll_box[2]), default=None)
        if west is not None and east is not None:
            channel, halo = float(channel), float(halo)
            area = {"box": (west + channel, core[1], east - channel, core[3]),
                    "holes": [(pll_box[0] - halo, pll_box[1] - halo, pll_box[2] + halo, pll_box[3] + halo)],
                    "rows": row_boxes(design, sites)}
    check_spares(report, design, macros, settings, area, used_spares)

    text = f"{width / height:.2f}:1, die {width:.3f} x {height:.3f} um"
    if outline != "base":
        text += f", not met by outline {outline.upper()} (about {ASPECT_TARGET:g}:1 asked)"
    report.info("aspect ratio", text)


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan plan.")
    parser.add_argument("--level", choices=("partition", "top"), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--partition-def", help="the partition's DEF, for its size and chains (top)")
    parser.add_argument("--lef", nargs="+", default=[], help="technology, cell and macro LEFs")
    parser.add_argument("--setting", action="append", default=[], metavar="NAME=VALUE",
                        help="a flow setting held to the plan")
    parser.add_argument("--limits", action="append", default=[], metavar="FILE",
                        help="locked limits of a sign-off configuration of the level, for its die goals")
    parser.add_argument("--routed", action="store_true", help="the layout is routed")
    parser.add_argument("--used-spares", metavar="FILE",
                        help="spare gates and flops that a metal-only ECO has taken, one name a line")
    args = parser.parse_args()

    settings = {}
    given = set()
    for setting in args.setting:
        name, _, value = setting.partition("=")
        given.add(name.strip())
        if value.strip():
            settings[name.strip()] = value.strip()

    report = Report()
    print(f"{args.level} {args.def_path}" + (f", used spares in {args.used_spares}" if args.used_spares else ""))
    try:
        # The outline is never assumed, so that a layout is held to its own plan
        outline = settings.get("OUTLINE")
        if outline not in OUTLINES:
            raise ReadError(f"OUTLINE {'not given' if outline is None else outline}, it must be one of "
                            + " ".join(OUTLINES))
        # An empty option list is the base's single column, so only a missing
        # one is an error.
        if args.level == "partition" and FLOORPLAN_SETTING not in given:
            raise ReadError(f"{FLOORPLAN_SETTING} not given, the register file columns are unknown")
        floorplan = floorplan_options(settings.get(FLOORPLAN_SETTING, ""), COLUMN_COUNT)
        required = (AREA_GOAL, HEIGHT_GOAL) if args.level == "top" and outline in HEIGHT_OUTLINES else (AREA_GOAL,)
        goals = read_goals(args.limits, required, (HEIGHT_GOAL,) if args.level == "top" else ())
        used = read_used_spares(args.used_spares) if args.used_spares else None
        if not os.path.exists(args.def_path):
            raise ReadError(f"{args.def_path} does not exist, the {args.level} is not placed")
        sites, macros = read_lefs(args.lef)
        design = read_def(args.def_path)
        if args.level == "partition":
            pitches = read_pitches(args.lef)
            check_partition(report, design, sites, macros, settings, goals, floorplan, pitches, used, args.routed)
        else:
            if not args.partition_def:
                raise ReadError("the top check needs --partition-def")
            partition_design = read_def(args.partition_def)
            check_top(report, design, sites, macros, settings, partition_design, outline, goals, used)
    except ReadError as error:
        report.check(False, "read", str(error))
        return 2
    except (ValueError, KeyError, IndexError) as error:
        report.check(False, "read", f"unexpected content in {args.def_path}: {error!r}")
        return 2

    if report.failures:
        print(f"{args.level}: {report.failures} of {report.items} items failed")
    else:
        print(f"{args.level}: all {report.items} items passed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
