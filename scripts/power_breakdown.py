#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# power_breakdown.py
# Power of a routed level by unit and kind
# ------------------------------------------------------------------------------

# Attribution rule. A unit is a module instance of the level's RTL; the
# wrappers (SRAM, clock gate, clock mux, synchronizer) count with the unit
# that instantiates them, or stand alone when the level itself instantiates
# them. A cell whose name keeps a unit's path belongs to that unit, and spare
# cells form a unit of their own. Every other cell is attributed by its
# fan-out: the walk goes forward from its outputs through combinational cells
# and through clock gates entered at their clock pin, and stops at registers,
# macros, clock gates entered at another pin, and output ports. The cell goes
# to the unit that owns the most of the registers, macros and gates reached.
# A tie goes to the tied unit whose endpoints lie fewest cells away, then to
# the unit named first in the RTL. A cell that reaches output ports alone goes
# to "(ports)", and one that reaches nothing to "(unconnected)".
#
# Kinds. Macros are blocks of the LEF (SRAMs, PLL, hardened partitions).
# Registers are the flops and latches of the Liberty. The clock network is
# every clock gate, every cell in the fan-in of a clock pin traced back
# through combinational cells and clock gates' clock pins, and the buffers
# and inverters that carry those nets on to ports and macros. Everything
# else is combinational logic.

import argparse
import csv
import gzip
import json
import re
import sys
import textwrap
import time
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flatten_netlist import NetlistError, bits, read_netlist  # noqa: E402

TOLERANCE = 0.001
KINDS = ("clock", "register", "combinational", "macro")

# Clock cells whose every sink lies in one unit, which a gate at that unit
# stops. The rest of the tree also feeds other units.
UNSHARED = "unshared clock"
COLUMNS = ("clock", UNSHARED, "register", "combinational", "macro")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

PORTS = "(ports)"
SPARES = "(spares)"
UNCONNECTED = "(unconnected)"
PHYSICAL = "(physical)"
PSEUDO_UNITS = (PORTS, SPARES, UNCONNECTED, PHYSICAL)

# The flow names every spare cell after its group.
SPARE = re.compile(r"^spare_g\d+_")

RULE = ("The units are the module instances of the level's RTL, and the SRAM, clock gate, clock mux and "
        "synchronizer wrappers count with the unit that instantiates them. A cell whose name keeps a unit's path belongs to that unit, and spare cells form the unit "
        "(spares). Every other cell goes to the unit that owns the most of the registers, macros and "
        "clock gates that its fan-out reaches, walking forward through combinational cells and through "
        "clock gates entered at their clock pin. A tie goes to the tied unit whose endpoints lie fewest "
        "cells away, then to the unit named first in the RTL. A cell that reaches output ports alone "
        "goes to (ports), and one that reaches nothing to (unconnected). The clock network is every "
        "clock gate, every cell in the fan-in of a clock pin, and the buffers and inverters that carry "
        "clock nets on to ports and macros. Its unshared part is the cells whose every sink lies in the "
        "unit, which a clock gate for that unit would stop.")


class BreakdownError(Exception):
    pass


# ==============================================================================
# Inputs
# ==============================================================================

def read_instances(path):
    """Cell and total power (W) of every instance of the power check's table."""
    power = {}
    try:
        handle = open(path)
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise BreakdownError(f"{path}: header is not {' '.join(HEADER)}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields where {len(HEADER)} are expected")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: a power figure is not a number")
            if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
                raise BreakdownError(f"{path}:{number}: total is not the sum of its parts")
            name = fields[0].replace("\\", "")
            if name in power:
                raise BreakdownError(f"{path}:{number}: {name} listed twice")
            power[name] = (fields[1], total)
    if not power:
        raise BreakdownError(f"{path}: no instances")
    return power


def pin_base(name):
    return re.sub(r"\[\d+\]$", "", name)


def read_lef(paths):
    """Class and signal pins (direction, clock use) of every LEF macro."""
    cells = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise BreakdownError(f"cannot read {path}: {error}")
        name = None
        pin = None
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                cells[name] = {"class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "PIN":
                pin = pin_base(words[1])
                cells[name]["pins"].setdefault(pin, {"direction": "INPUT", "use": "SIGNAL"})
            elif words[0] == "CLASS" and pin is None:
                cells[name]["class"] = " ".join(words[1:])
            elif words[0] == "DIRECTION" and pin is not None:
                cells[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                cells[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    for cell in cells.values():
        cell["pins"] = {pin: info for pin, info in cell["pins"].items() if info["use"] not in ("POWER", "GROUND")}
    return cells


LIBERTY = re.compile(r"""\b(?:cell|pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)
                       |(\bclock\s*:\s*true\b)
                       |(\bclock_gating_integrated_cell\b)
                       |(\b(?:ff|latch|ff_bank|latch_bank)\s*\()""", re.X)
LIBERTY_GROUP = re.compile(r"\b(cell|pin|bus)\s*\(")


def read_liberty(paths):
    """Sequential kind (register or gate) and clock pins of the Liberty cells."""
    kinds = {}
    clocks = defaultdict(set)
    for path in paths:
        try:
            opener = gzip.open if str(path).endswith(".gz") else open
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise BreakdownError(f"cannot read {path}: {error}")
        cell = None
        pin = None
        for match in LIBERTY.finditer(text):
            if match.group(1):
                group = LIBERTY_GROUP.match(match.group(0)).group(1)
                if group == "cell":
                    cell, pin = match.group(1), None
                else:
                    pin = pin_base(match.group(1))
            elif cell is None:
                continue
            elif match.group(2) and pin is not None:
                clocks[cell].add(pin)
            elif match.group(3):
                kinds[cell] = "gate"
            elif match.group(4):
                kinds.setdefault(cell, "register")
    return kinds, clocks


SV_INSTANCE = re.compile(r"\b([A-Za-z_]\w*)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)?\(")


def read_rtl(paths):
    """Module instances of each RTL module, in source order."""
    bodies = {}
    for path in paths:
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise BreakdownError(f"cannot read {path}: {error}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            bodies[match.group(1)] = match.group(2)
    # Instances of modules without RTL here (hardened partitions, black boxes)
    # are kept too, and the netlist decides which of them are real.
    return {name: [(found.group(1), found.group(2)) for found in SV_INSTANCE.finditer(body)]
            for name, body in bodies.items()}


def read_config(path):
    """The configuration with its included limits, the included file first."""
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    include = config.get("include")
    if include:
        included = Path(include) if Path(include).exists() else Path(path).parent / Path(include).name
        base = read_config(included)
        for key, value in config.items():
            if isinstance(value, dict) and isinstance(base.get(key), dict):
                base[key] = {**base[key], **value}
            else:
                base[key] = value
        config = base
    return config


# ==============================================================================
# Units
# ==============================================================================

def level_units(modules, top, wrappers, leaves):
    """Unit paths in RTL order, with each one's module."""
    if top not in modules:
        raise BreakdownError(f"no RTL module {top} among the RTL files")
    units = []

    def visit(module, prefix):
        for child, instance in modules[module]:
            path = f"{prefix}{instance}"
            if child not in modules and path not in leaves:
                continue
            if child in wrappers and prefix:
                continue
            units.append((path, child))
            if path not in leaves:
                visit(child, path + ".")

    visit(top, "")
    return units


def unit_by_name(name, unit_set):
    if name in unit_set:
        return name
    parts = name.split(".")
    for length in range(len(parts) - 1, 0, -1):
        prefix = ".".join(parts[:length])
        if prefix in unit_set:
            return prefix
    return None


# ==============================================================================
# Netlist graph
# ==============================================================================

class Level:
    def __init__(self, netlist, top, lef, liberty_kinds, liberty_clocks):
        try:
            modules = read_netlist(netlist)
        except (OSError, NetlistError) as error:
            raise BreakdownError(f"cannot read {netlist}: {error}")
        if top is None:
            if len(modules) != 1:
                raise BreakdownError(f"{netlist} holds {len(modules)} modules, name the level")
            top = next(iter(modules))
        if top not in modules:
            raise BreakdownError(f"{netlist} holds no module {top}")
        module = modules[top]
        self.top = top
        widths = dict(module.wires)
        widths.update({name: (msb, lsb) for name, (_, msb, lsb) in module.ports.items()})

        self.names = []
        self.masters = []
        self.kinds = []
        self.inputs = []
        self.outputs = []
        self.clock_pins = []
        self.driver = {}
        self.loads = defaultdict(list)
        self.port_loads = defaultdict(list)

        for name, (direction, msb, lsb) in module.ports.items():
            for bit in bits(msb, lsb):
                key = name if bit is None else f"{name}[{bit}]"
                if direction == "input":
                    self.driver[key] = None
                elif direction == "output":
                    self.port_loads[key].append(key)

        for master, name, connections in module.instances:
            if master not in lef:
                raise BreakdownError(f"no LEF view of cell {master} ({name})")
            view = lef[master]
            index = len(self.names)
            self.names.append(name.replace("\\", ""))
            self.masters.append(master)
            clocks = liberty_clocks.get(master, set())
            has_clock_pin = any(info["use"] == "CLOCK" for info in view["pins"].values()) or bool(clocks)
            if view["class"].startswith("BLOCK"):
                kind = "macro"
            elif not view["pins"]:
                kind = "physical"
            elif master in liberty_kinds:
                kind = liberty_kinds[master]
            elif has_clock_pin:
                raise BreakdownError(f"cell {master} has a clock pin but no flop, latch or clock gate "
                                     f"in the Liberty files")
            else:
                kind = "comb"
            self.kinds.append(kind)
            inputs = []
            outputs = []
            clock_pins = 0
            for pin, terms in connections:
                base = pin_base(pin)
                if base not in view["pins"]:
                    if base in ("VDD", "VSS"):
                        continue
                    raise BreakdownError(f"pin {pin} of {name} is not in the LEF view of {master}")
                info = view["pins"][base]
                is_clock = info["use"] == "CLOCK" or base in clocks
                nets = [net for term in terms if term[0] != "constant" for net in term_keys(term, widths)]
                if info["direction"] == "OUTPUT":
                    for net in nets:
                        if net in self.driver:
                            raise BreakdownError(f"net {net} has two drivers, {name} among them")
                        self.driver[net] = index
                        outputs.append(net)
                elif info["direction"] == "INPUT":
                    for net in nets:
                        self.loads[net].append((index, is_clock))
                        inputs.append((net, is_clock))
                    if is_clock and nets:
                        clock_pins += 1
            self.inputs.append(inputs)
            self.outputs.append(outputs)
            self.clock_pins.append(clock_pins)

    # The clock network: back from the clock pins, then on through buffers
    # and inverters to ports and macro pins
    def clock_network(self):
        clock = {index for index, kind in enumerate(self.kinds) if kind == "gate"}
        stack = [net for index, kind in enumerate(self.kinds) if kind in ("register", "gate", "macro")
                 for net, is_clock in self.inputs[index] if is_clock]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None:
                continue
            if self.kinds[source] == "comb":
                clock.add(source)
                stack.extend(net for net, _ in self.inputs[source])
            elif self.kinds[source] == "gate":
                stack.extend(net for net, is_clock in self.inputs[source] if is_clock)

        stack = [net for index in clock for net in self.outputs[index]]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, _ in self.loads.get(net, ()):
                if self.kinds[load] == "comb" and len(self.inputs[load]) == 1 and load not in clock:
                    clock.add(load)
                    stack.extend(self.outputs[load])
        return clock

    def passes(self, index, is_clock):
        kind = self.kinds[index]
        return kind == "comb" or (kind == "gate" and is_clock)


def term_keys(term, widths):
    """Net bits of one connection term, a whole bus expanded."""
    name, bit = term
    msb, lsb = widths.get(name, (None, None))
    name = name.replace("\\", "").strip()
    if bit is not None:
        return [f"{name}[{bit}]"]
    if msb is not None:
        return [f"{name}[{index}]" for index in bits(msb, lsb)]
    return [name]


# ==============================================================================
# Fan-out
# ==============================================================================

class Reach:
    """Endpoints reached from each net, as bit sets."""

    def __init__(self, level):
        self.level = level
        self.bit = {}
        for index, kind in enumerate(level.kinds):
            if kind in ("register", "macro", "gate"):
                self.bit[index] = len(self.bit)
        self.port_mask = 0
        self.port_bit = {}
        for net in level.port_loads:
            self.port_bit[net] = len(self.bit) + len(self.port_bit)
            self.port_mask |= 1 << self.port_bit[net]
        self.reach = {}

    def of_net(self, start):
        level = self.level
        reach = self.reach
        active = set()
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in reach:
                continue
            if not expanded:
                if net in active:
                    raise BreakdownError(f"combinational loop through net {net}")
                active.add(net)
                stack.append((net, True))
                for load, is_clock in level.loads.get(net, ()):
                    if level.passes(load, is_clock):
                        stack.extend((out, False) for out in level.outputs[load] if out not in reach)
                continue
            value = 1 << self.port_bit[net] if net in self.port_bit else 0
            for load, is_clock in level.loads.get(net, ()):
                if level.passes(load, is_clock):
                    for out in level.outputs[load]:
                        value |= reach[out]
                elif load in self.bit:
                    value |= 1 << self.bit[load]
            reach[net] = value
            active.discard(net)
        return reach[start]

    def of_cell(self, index):
        value = 0
        for net in self.level.outputs[index]:
            value |= self.of_net(net)
        return value

    def nearest(self, index, units, unit_of):
        """Endpoints of the given units at the least depth from a cell's outputs."""
        level = self.level
        frontier = list(level.outputs[index])
        seen = set(frontier)
        while frontier:
            counts = Counter()
            following = []
            for net in frontier:
                for load, is_clock in level.loads.get(net, ()):
                    if level.passes(load, is_clock):
                        for out in level.outputs[load]:
                            if out not in seen:
                                seen.add(out)
                                following.append(out)
                    elif unit_of.get(load) in units:
                        counts[unit_of[load]] += 1
            if counts:
                return counts
            frontier = following
        return Counter()


def attribute(level, units, unit_order):
    """Unit of every instance, and the cells attributed by fan-out."""
    unit_set = {path for path, _ in units}
    unit_of = {}
    for index, name in enumerate(level.names):
        kind = level.kinds[index]
        named = unit_by_name(name, unit_set)
        if named:
            unit_of[index] = named
        elif "." in name:
            raise BreakdownError(f"{name} names no unit of the RTL")
        elif SPARE.match(name):
            unit_of[index] = SPARES
        elif kind == "physical":
            unit_of[index] = PHYSICAL

    reach = Reach(level)
    rank = {unit: position for position, unit in enumerate(unit_order)}
    votes = {}

    def masks():
        grouped = defaultdict(int)
        for index, bit in reach.bit.items():
            if index in unit_of:
                grouped[unit_of[index]] |= 1 << bit
        return sorted(grouped.items(), key=lambda item: rank[item[0]])

    def decide(index, unit_masks):
        value = reach.of_cell(index)
        counts = [(unit, (value & mask).bit_count()) for unit, mask in unit_masks]
        best = max((count for _, count in counts), default=0)
        reached = sum(count for _, count in counts)
        if best == 0:
            return (PORTS if value & reach.port_mask else UNCONNECTED), 0, 0, False
        tied = [unit for unit, count in counts if count == best]
        if len(tied) > 1:
            near = reach.nearest(index, set(tied), unit_of)
            closest = max(near.values(), default=0)
            tied = [unit for unit in tied if near.get(unit, 0) == closest] or tied
            return min(tied, key=rank.get), best, reached, True
        return tied[0], best, reached, False

    # Clock gates and registers without a unit's name first, since other
    # cells count them as endpoints
    for kinds in (("gate",), ("register", "macro")):
        unit_masks = masks()
        for index, kind in enumerate(level.kinds):
            if kind in kinds and index not in unit_of:
                votes[index] = decide(index, unit_masks)
        for index in votes:
            unit_of.setdefault(index, votes[index][0])

    unit_masks = masks()
    for index in range(len(level.names)):
        if index not in unit_of:
            votes[index] = decide(index, unit_masks)
            unit_of[index] = votes[index][0]
    return unit_of, votes


# ==============================================================================
# Tables
# ==============================================================================

def rst_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) if position == 0 else str(cell).rjust(width)
                         for position, (cell, width) in enumerate(zip(cells, widths))).rstrip()

    out = [rule, line(headers), rule]
    out.extend(line(row) for row in rows[:-1])
    if rows:
        out.extend([rule.replace("=", "-"), line(rows[-1])])
    out.append(rule)
    return "\n".join(out)


def milliwatts(value):
    return f"{value * 1000:.3f}"


def total_of(row):
    return sum(row[kind] for kind in KINDS)


def unit_rows(table, order, registers, sinks):
    rows = []
    totals = dict.fromkeys(COLUMNS, 0.0)
    for unit in order:
        # Fill and tap cells carry no power and make a row of zeros
        if unit not in table or not (any(table[unit].values()) or registers.get(unit) or sinks.get(unit)):
            continue
        power = table[unit]
        rows.append([unit] + [milliwatts(power[column]) for column in COLUMNS] + [milliwatts(total_of(power)),
                    f"{registers.get(unit, 0):,}", f"{sinks.get(unit, 0):,}"])
        for column in COLUMNS:
            totals[column] += power[column]
    rows.append(["Total"] + [milliwatts(totals[column]) for column in COLUMNS]
                + [milliwatts(total_of(totals)), f"{sum(registers.values()):,}", f"{sum(sinks.values()):,}"])
    return rows, totals


UNIT_HEADERS = ["Unit", "Clock (mW)", "Unshared (mW)", "Registers (mW)", "Comb. (mW)", "Macros (mW)", "Total (mW)",
                "Registers", "Clock sinks"]


def read_partition_csv(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    if not rows:
        raise BreakdownError(f"{path}: no rows")
    try:
        cell = rows[0]["level"]
        units = [(row["unit"], {column: float(row[f"{column.replace(' ', '_')}_mw"]) / 1000 for column in COLUMNS},
                  int(row["registers"]), int(row["clock_sinks"])) for row in rows if row["unit"] != "(allowances)"]
        allowance = sum(float(row["macro_mw"]) / 1000 for row in rows if row["unit"] == "(allowances)")
    except (KeyError, ValueError) as error:
        raise BreakdownError(f"{path}: unreadable row ({error})")
    return cell, units, allowance


# ==============================================================================
# Breakdown
# ==============================================================================

def breakdown(level, power, unit_of, clock, votes):
    """Power (W) by unit and kind, register and clock sink counts."""
    table = defaultdict(lambda: dict.fromkeys(COLUMNS, 0.0))
    registers = Counter()
    sinks = Counter()
    counts = Counter()
    failures = []
    for index, name in enumerate(level.names):
        cell, total = power[name]
        if cell != level.masters[index]:
            failures.append(f"{name} is {level.masters[index]} in the netlist and {cell} in the power table")
            continue
        kind = level.kinds[index]
        if kind == "macro":
            category = "macro"
        elif kind == "register":
            category = "register"
            registers[unit_of[index]] += 1
        elif kind == "gate" or index in clock:
            category = "clock"
        else:
            category = "combinational"
        if kind in ("register", "macro"):
            sinks[unit_of[index]] += level.clock_pins[index]
        table[unit_of[index]][category] += total
        counts[category] += 1
        if category == "clock" and (index not in votes or 0 < votes[index][1] == votes[index][2]):
            table[unit_of[index]][UNSHARED] += total
    return table, registers, sinks, counts, failures


def whole_block(table, registers, sinks, unit_order, module_of, partition, copies, allowance):
    """The top's units, its instances of one module on one row, then the partition's units times
    its copies, then the allowances of both levels."""
    _, partition_units, partition_allowance = partition
    block = defaultdict(lambda: dict.fromkeys(COLUMNS, 0.0))
    block_registers = Counter()
    block_sinks = Counter()
    order = []
    for unit in unit_order:
        if unit not in table:
            continue
        siblings = [unit]
        if unit in module_of and "." not in unit:
            siblings = [other for other in unit_order if other in table and "." not in other
                        and module_of.get(other) == module_of[unit]]
        name = unit if len(siblings) < 2 else f"{siblings[0]} to {siblings[-1]}"
        if name not in order:
            order.append(name)
        for column in COLUMNS:
            block[name][column] += table[unit][column]
        block_registers[name] += registers.get(unit, 0)
        block_sinks[name] += sinks.get(unit, 0)
    for unit, row, count, sink_count in partition_units:
        name = f"{copies} x {unit}"
        order.append(name)
        for column in COLUMNS:
            block[name][column] = copies * row[column]
        block_registers[name] = copies * count
        block_sinks[name] = copies * sink_count
    order.append("Macro allowances")
    block["Macro allowances"]["macro"] = copies * partition_allowance + allowance
    return unit_rows(block, order, block_registers, block_sinks)


def paragraph(text):
    return textwrap.fill(text, 100) + "\n"


def check(checks, failures, what, value, reference, failure):
    verdict = "PASS" if abs(value - reference) <= TOLERANCE * abs(reference) else "FAIL"
    checks.append(f"{verdict}  {what} {milliwatts(value)} mW against {milliwatts(reference)} mW")
    if verdict == "FAIL":
        failures.append(failure)


# ==============================================================================
# Main
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="the power check's table of instances")
    parser.add_argument("--netlist", required=True, help="the level's routed netlist")
    parser.add_argument("--top", help="the level's module, when the netlist holds more than one")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--wrappers", nargs="*", default=[], help="RTL files whose modules join their parent's unit")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the sequential cells and macros")
    parser.add_argument("--config", required=True, help="the sign-off configuration, for its macro allowances")
    parser.add_argument("--report", help="the sign-off report, whose power figure the breakdown must meet")
    parser.add_argument("--partition", help="the hardened partition's breakdown (CSV) at the same grade")
    parser.add_argument("--goal-mw", type=float, help="the whole block's power goal")
    parser.add_argument("--label", help="name of the configuration in the tables")
    parser.add_argument("--rst", required=True)
    parser.add_argument("--csv")
    args = parser.parse_args()

    started = time.monotonic()
    try:
        power = read_instances(args.instances)
        lef = read_lef(args.lef)
        liberty_kinds, liberty_clocks = read_liberty(args.liberty)
        level = Level(args.netlist, args.top, lef, liberty_kinds, liberty_clocks)
        modules = read_rtl(args.rtl + args.wrappers)
        wrappers = set(read_rtl(args.wrappers))
        units = level_units(modules, level.top, wrappers, set(level.names))
        config = read_config(args.config)
        partition = read_partition_csv(args.partition) if args.partition else None
        figure = None
        if args.report:
            try:
                figure = json.loads(Path(args.report).read_text())["figures"]["power_mw"] / 1000
            except (OSError, KeyError, ValueError, TypeError) as error:
                raise BreakdownError(f"cannot read the power figure of {args.report}: {error}")
    except BreakdownError as error:
        print(f"FAIL  {error}")
        return 1
    label = args.label or level.top

    # Both lists must hold the same instances
    failures = []
    for missing, where in ((set(level.names) - set(power), "the power table"),
                           (set(power) - set(level.names), "the netlist")):
        if missing:
            failures.append(f"{len(missing)} instances missing from {where}, such as "
                            f"{', '.join(sorted(missing)[:3])}")
    if failures:
        for failure in failures:
            print(f"FAIL  {failure}")
        return 1

    try:
        clock = level.clock_network()
        unit_order = [path for path, _ in units] + list(PSEUDO_UNITS)
        unit_of, votes = attribute(level, units, unit_order)
    except BreakdownError as error:
        print(f"FAIL  {error}")
        return 1
    table, registers, sinks, kind_counts, failures = breakdown(level, power, unit_of, clock, votes)

    checks = []
    listed_total = sum(total for _, total in power.values())
    table_total = sum(total_of(row) for row in table.values())
    check(checks, failures, "table", table_total, listed_total, "the table does not sum to the power table")

    # Allowances and the sign-off figure
    macro_mw = config.get("power", {}).get("macro_mw", {})
    cell_counts = Counter(level.masters)
    allowance = sum(value / 1000 * cell_counts[cell] for cell, value in macro_mw.items())
    copies = cell_counts[partition[0]] if partition else 0
    if partition and not copies:
        failures.append(f"the netlist holds no {partition[0]}, whose breakdown was given")
    for index, kind in enumerate(level.kinds):
        master = level.masters[index]
        if kind == "macro" and power[level.names[index]][1] == 0 and master not in macro_mw \
                and not (partition and master == partition[0]):
            failures.append(f"macro {level.names[index]} has no power in the table, no allowance and no breakdown")
    level_total = listed_total + allowance
    if partition:
        level_total += copies * (sum(total_of(row) for _, row, _, _ in partition[1]) + partition[2])
    if figure is not None:
        check(checks, failures, "power table, allowances" + (" and partitions" if partition else ""),
              level_total, figure, "the breakdown does not meet the sign-off figure")

    # Attribution figures
    def milliwatts_of(indices):
        return f"{sum(power[level.names[index]][1] for index in indices) * 1000:.3f} mW"

    voted = [index for index in votes if level.kinds[index] != "physical"]
    ties = [index for index in voted if votes[index][3]]
    minority = [index for index in voted if votes[index][1] and 2 * votes[index][1] <= votes[index][2]]
    alone = Counter(votes[index][0] for index in voted if votes[index][0] in (PORTS, UNCONNECTED))
    notes = [
        f"{len(level.names):,} instances: {kind_counts['clock']:,} clock, {kind_counts['register']:,} register, "
        f"{kind_counts['combinational']:,} combinational with the physical cells, {kind_counts['macro']:,} macro",
        f"{len(voted):,} cells attributed by fan-out, {milliwatts_of(voted)}",
        f"{len(ties):,} of them tied, {milliwatts_of(ties)}",
        f"{len(minority):,} of them won with half of their endpoints or fewer, {milliwatts_of(minority)}, "
        f"of which {milliwatts_of(index for index in minority if index in clock)} clock network",
        f"{alone[PORTS]:,} reach output ports alone, {alone[UNCONNECTED]:,} reach nothing",
    ]

    # Tables
    rows, totals = unit_rows(table, unit_order, registers, sinks)
    logic = totals["clock"] + totals["register"] + totals["combinational"]
    title = f"Power of {label} by unit and kind"
    text = [f".. Written by scripts/power_breakdown.py from {args.instances} and {args.netlist}", "",
            title, "=" * len(title), "", paragraph(RULE),
            paragraph("The power of each unit and kind, from the power check's table of instances, "
                      "is listed below."),
            rst_table(UNIT_HEADERS, rows), "",
            paragraph(f"The macro allowances of the configuration add {milliwatts(allowance)} mW, so the "
                      f"level's own figure is {milliwatts(listed_total + allowance)} mW, of which "
                      f"{milliwatts(logic)} mW is logic.")]

    if partition:
        block_rows, block_totals = whole_block(table, registers, sinks, unit_order, dict(units), partition,
                                               copies, allowance)
        block_total = total_of(block_totals)
        block_logic = block_totals["clock"] + block_totals["register"] + block_totals["combinational"]
        heading = f"Whole block at {label}"
        text += [heading, "-" * len(heading), "",
                 paragraph(f"The whole block is the top's own cells, {copies} copies of the partition's units "
                           "and the macro allowances of both levels, as listed below."),
                 rst_table(UNIT_HEADERS, block_rows), "",
                 paragraph(f"Of the {milliwatts(block_total)} mW, {milliwatts(block_totals['macro'])} mW are "
                           f"macros and their allowances, which no logic change moves, and "
                           f"{milliwatts(block_logic)} mW are logic.")]
        if figure is not None:
            check(checks, failures, "whole block", block_total, figure,
                  "the whole block does not meet the sign-off figure")
        if args.goal_mw:
            cut = block_total - args.goal_mw / 1000
            text.append(paragraph(f"The goal of {args.goal_mw:.2f} mW needs {milliwatts(cut)} mW less, "
                                  f"{100 * cut / block_logic:.1f}% of the logic's power."))
            checks.append(f"INFO  goal {args.goal_mw:.2f} mW: {milliwatts(cut)} mW to go, "
                          f"{100 * cut / block_logic:.1f}% of {milliwatts(block_logic)} mW of logic")

    elapsed = time.monotonic() - started
    text += ["Checks and attribution figures::", ""] + [f"    {line}" for line in checks + notes]
    text += [f"    {elapsed:.1f} s", ""]

    # Six decimals, so that eight copies of the partition still meet the top's figure
    csv_rows = [[level.top, unit] + [f"{table[unit][column] * 1000:.6f}" for column in COLUMNS]
                + [f"{total_of(table[unit]) * 1000:.6f}", registers.get(unit, 0), sinks.get(unit, 0)]
                for unit in unit_order if unit in table]
    csv_rows.append([level.top, "(allowances)", "0", "0", "0", "0", f"{allowance * 1000:.6f}",
                     f"{allowance * 1000:.6f}", 0, 0])
    try:
        Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
        Path(args.rst).write_text("\n".join(text))
        if args.csv:
            with open(args.csv, "w", newline="") as handle:
                writer = csv.writer(handle)
                writer.writerow(["level", "unit"] + [f"{column.replace(' ', '_')}_mw" for column in COLUMNS]
                                + ["total_mw", "registers", "clock_sinks"])
                writer.writerows(csv_rows)
    except OSError as error:
        print(f"FAIL  cannot write the tables: {error}")
        return 1

    print(rst_table(UNIT_HEADERS, rows))
    for line in checks + notes:
        print(line)
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"{label}: {len(level.names):,} instances in {elapsed:.1f} s, written to {args.rst}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
