#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_patch.py
# Fan-in cones of changed registers, as a layout patch
# ------------------------------------------------------------------------------

import argparse
import json
import re
import sys
import threading
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from flatten_netlist import NetlistError, bare, bits, read_netlist  # noqa: E402

CELL_SUFFIX = re.compile(r"_ASAP7_75t_[RLS]$")
DRIVE = re.compile(r"(x\d+(p\d+)?f?|xp\d+)$")
SEQUENTIAL = ("DFF", "SDF", "DHL", "DLL", "ICG", "ASYNC")
TRANSPARENT = ("BUF", "HB1", "HB2", "HB3", "HB4")
SYMMETRIC = ("AND", "OR", "NAND", "NOR", "XOR", "XNOR", "MAJ")


# ==============================================================================
# Pin directions
# ==============================================================================

def read_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def function_of(master):
    """Cell function without drive strength and threshold: AO32x1_ASAP7_75t_R is AO32."""
    if not CELL_SUFFIX.search(master):
        return None
    return DRIVE.sub("", CELL_SUFFIX.sub("", master))


def is_boundary(master):
    function = function_of(master)
    return function is None or function.startswith(SEQUENTIAL)


# ==============================================================================
# Netlists
# ==============================================================================

class Netlist:
    """Instances, pins and nets of one flat module, each bit a net."""

    def __init__(self, path, top, directions):
        module = read_netlist(path)[top]
        widths = {name: (msb, lsb) for name, (msb, lsb) in module.wires.items()}
        widths.update({name: (msb, lsb) for name, (_, msb, lsb) in module.ports.items()})
        self.masters = {}
        self.pins = {}
        self.outputs = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.ports = {}
        for name, (direction, msb, lsb) in module.ports.items():
            for bit in bits(msb, lsb):
                label = name if bit is None else f"{name}[{bit}]"
                self.ports[label] = direction
                if direction == "input":
                    self.driver[label] = ("port", label)
                else:
                    self.loads[label].append(("port", label))
        for master, name, connections in module.instances:
            name = bare(name)
            if master not in directions:
                raise NetlistError(f"{path}: no LEF for {master}")
            self.masters[name] = master
            pins = {}
            outputs = set()
            for pin, terms in connections:
                expanded = []
                for net, bit in terms:
                    if net != "constant" and bit is None and widths.get(net, (None, None))[0] is not None:
                        expanded.extend((net, index) for index in bits(*widths[net]))
                    else:
                        expanded.append((net, bit))
                direction = directions[master].get(pin)
                if direction is None:
                    raise NetlistError(f"{path}: {master} has no pin {pin}")
                for index, (net, bit) in enumerate(expanded):
                    label = pin if len(expanded) == 1 else f"{pin}[{len(expanded) - 1 - index}]"
                    if net == "constant":
                        raise NetlistError(f"{path}: {name} {label} is tied to a constant")
                    net_label = bare(net.strip()) if bit is None else f"{bare(net.strip())}[{bit}]"
                    pins[label] = net_label
                    if direction == "OUTPUT":
                        outputs.add(label)
                        if net_label in self.driver:
                            raise NetlistError(f"{path}: {net_label} has two drivers")
                        self.driver[net_label] = (name, label)
                    else:
                        self.loads[net_label].append((name, label))
            self.pins[name] = pins
            self.outputs[name] = outputs


# ==============================================================================
# Structural keys
# ==============================================================================

class Keys:
    """A key for each net that two netlists share where their logic is alike.

    Registers, macros and ports are the leaves, known by name. Buffers are
    transparent, inverter pairs cancel, drive strength and threshold are left
    out, and inputs that a gate may swap are sorted.
    """

    def __init__(self, netlist, table):
        self.netlist = netlist
        self.table = table
        self.memo = {}

    def intern(self, item):
        return self.table.setdefault(item, len(self.table))

    def key(self, net):
        if net in self.memo:
            return self.memo[net]
        netlist = self.netlist
        driver = netlist.driver.get(net)
        if driver is None:
            result = self.intern(("undriven", net))
        elif driver[0] == "port":
            result = self.intern(("port", driver[1]))
        else:
            name, pin = driver
            master = netlist.masters[name]
            function = function_of(master)
            inputs = sorted((p, n) for p, n in netlist.pins[name].items() if p not in netlist.outputs[name])
            if is_boundary(master):
                result = self.intern(("leaf", name, pin))
            elif function.startswith("TIEHI"):
                result = self.intern(("constant", 1))
            elif function.startswith("TIELO"):
                result = self.intern(("constant", 0))
            elif function.startswith(TRANSPARENT) and len(inputs) == 1:
                result = self.key(inputs[0][1])
            elif function == "INV" and len(inputs) == 1:
                child = self.key(inputs[0][1])
                result = self.inverse.get(child)
                if result is None:
                    result = self.intern(("INV", child))
                    self.inverse[result] = child
            else:
                keys = [(p, self.key(n)) for p, n in inputs]
                if function.startswith(SYMMETRIC):
                    signature = tuple(sorted(k for _, k in keys))
                else:
                    groups = defaultdict(list)
                    for p, k in keys:
                        groups[re.sub(r"\d+$", "", p)].append(k)
                    signature = tuple((g, tuple(sorted(ks))) for g, ks in sorted(groups.items()))
                result = self.intern((function, pin, signature))
        self.memo[net] = result
        return result


# ==============================================================================
# Patch
# ==============================================================================

def changed_registers(path):
    registers = []
    with open(path) as stream:
        for line in stream:
            point = line.strip()
            if not point:
                continue
            name, _, kind = point.rpartition(":")
            if not name or kind != "data":
                raise NetlistError(f"{path}: '{point}' is no register's data input")
            registers.append(name)
    if not registers:
        raise NetlistError(f"{path}: no compare point differs")
    return registers


def make_patch(patched, routed, registers, prefix):
    table = {}
    inverse = {}
    patched_keys = Keys(patched, table)
    routed_keys = Keys(routed, table)
    patched_keys.inverse = routed_keys.inverse = inverse

    # Every routed net by its key, the earliest name first where buffers
    # repeat one signal.
    by_key = defaultdict(list)
    for net in routed.driver:
        by_key[routed_keys.key(net)].append(net)
    for nets in by_key.values():
        nets.sort(key=lambda net: (routed.driver[net][0] != "port"
                                   and function_of(routed.masters[routed.driver[net][0]]) in TRANSPARENT, net))

    cells = {}
    nets = {}
    boundary = {}

    def resolve(net):
        """The routed net that carries a patched net, or a new one."""
        if net in nets:
            return nets[net]
        found = by_key.get(patched_keys.key(net))
        if found:
            nets[net] = found[0]
            boundary[found[0]] = patched.driver.get(net, ("", ""))[0]
            return found[0]
        driver = patched.driver.get(net)
        if driver is None or driver[0] == "port" or is_boundary(patched.masters[driver[0]]):
            raise NetlistError(f"patched net {net} has no routed counterpart")
        name = driver[0]
        new_net = f"{prefix}net_{net.strip('_')}"
        nets[net] = new_net
        if name not in cells:
            cells[name] = None
            pins = {pin: resolve(pin_net) if pin not in patched.outputs[name] else None
                    for pin, pin_net in sorted(patched.pins[name].items())}
            for pin in patched.outputs[name]:
                pins[pin] = None
            cells[name] = pins
        return new_net

    connections = {}
    for register in registers:
        if register not in patched.masters or register not in routed.masters:
            raise NetlistError(f"register {register} is not in both netlists")
        connections[register] = resolve(patched.pins[register]["D"])

    # Output pins of copied cells: the new net where a copied load or a
    # register reads it, else left open.
    used = set(connections.values())
    for pins in cells.values():
        used.update(net for net in pins.values() if net)
    new_cells = []
    for name, pins in sorted(cells.items()):
        for pin in patched.outputs[name]:
            net = f"{prefix}net_{patched.pins[name][pin].strip('_')}"
            pins[pin] = net if net in used else None
        new_cells.append({"name": f"{prefix}{name.strip('_')}", "master": patched.masters[name],
                          "source": name, "pins": pins})
    return new_cells, connections, boundary


def predict_sweep(routed, connections):
    """Cells of the routed netlist that the reconnection leaves driving nothing."""
    loads = {net: set(items) for net, items in routed.loads.items()}
    lost = set()
    for register in connections:
        old = routed.pins[register]["D"]
        loads[old].discard((register, "D"))
        lost.add(old)
    removed = []
    dead = set()
    work = sorted(lost)
    while work:
        net = work.pop()
        if loads.get(net):
            continue
        driver = routed.driver.get(net)
        if driver is None or driver[0] == "port" or driver[0] in dead:
            continue
        name = driver[0]
        if is_boundary(routed.masters[name]):
            continue
        if any(loads.get(routed.pins[name][pin]) for pin in routed.outputs[name]):
            continue
        dead.add(name)
        removed.append(name)
        for pin, pin_net in routed.pins[name].items():
            if pin not in routed.outputs[name]:
                loads[pin_net].discard((name, pin))
                lost.add(pin_net)
                work.append(pin_net)
    dead_nets = {routed.pins[name][pin] for name in dead for pin in routed.outputs[name]}
    dead_nets.update(net for net in lost if not loads.get(net) and net not in routed.ports)
    changed = sorted(net for net in lost if net not in dead_nets)
    return sorted(removed), sorted(dead_nets), changed


# ==============================================================================
# Report
# ==============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed start database")
    parser.add_argument("--differences", required=True, help="compare points that differ, one a line")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--patch", required=True, help="the patch, as JSON")
    parser.add_argument("--tcl", required=True, help="the patch as Tcl lists, for the layout stage")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        directions = read_directions(args.lef)
        patched = Netlist(args.patched, args.top, directions)
        routed = Netlist(args.routed, args.top, directions)
        registers = changed_registers(args.differences)
        new_cells, connections, boundary = make_patch(patched, routed, registers, args.prefix)
        removed, dead_nets, changed = predict_sweep(routed, connections)
    except (OSError, KeyError, NetlistError, RecursionError) as error:
        print(f"FAIL  {error}")
        return 1

    new_nets = sorted({net for cell in new_cells for net in cell["pins"].values()
                       if net and net.startswith(args.prefix)})
    gaining = sorted(set(boundary) | {net for net in connections.values() if not net.startswith(args.prefix)})
    patch = {"registers": connections, "cells": new_cells, "new_nets": new_nets,
             "predicted_removed": removed, "predicted_dead_nets": dead_nets,
             "nets_gaining_loads": gaining, "nets_losing_loads": changed}
    with open(args.patch, "w") as stream:
        json.dump(patch, stream, indent=1, sort_keys=True)

    def braced(name):
        if any(character in name for character in "{}\\ "):
            raise NetlistError(f"name {name} can't be braced")
        return "{" + name + "}"

    with open(args.tcl, "w") as stream:
        stream.write(f"# Written by eco_patch.py from {args.patched} and {args.routed}\n")
        stream.write("set patch_new_nets {\n" + "".join(f"    {braced(net)}\n" for net in new_nets) + "}\n")
        stream.write("set patch_cells {\n")
        for cell in new_cells:
            pins = " ".join(f"{pin} {braced(net)}" for pin, net in sorted(cell["pins"].items()) if net)
            stream.write(f"    {{{braced(cell['name'])} {cell['master']} {{{pins}}}}}\n")
        stream.write("}\n")
        stream.write("set patch_registers {\n" + "".join(f"    {braced(register)} {braced(net)}\n"
                                                   for register, net in sorted(connections.items())) + "}\n")

    groups = Counter(re.sub(r"\[\d+\].*", "", name) for name in registers)
    lines = ["Netlist difference", ""]
    lines += [f"  {count:5d}  {group}" for group, count in sorted(groups.items())]
    lines += ["", f"registers reconnected      {len(connections):6d}",
              f"cells added                {len(new_cells):6d}",
              f"cells removed (predicted)  {len(removed):6d}",
              f"new nets                   {len(new_nets):6d}",
              f"nets gaining loads         {len(gaining):6d}",
              f"nets losing loads          {len(changed):6d}",
              f"nets removed (predicted)   {len(dead_nets):6d}", "", "Cells added by master", ""]
    lines += [f"  {count:5d}  {master}" for master, count in sorted(Counter(c["master"] for c in new_cells).items())]
    lines += ["", "Cells removed by master", ""]
    lines += [f"  {count:5d}  {master}" for master, count in
              sorted(Counter(routed.masters[name] for name in removed).items())]
    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:len(groups) + 10]))
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    outcome = []
    thread = threading.Thread(target=lambda: outcome.append(main()))
    thread.start()
    thread.join()
    sys.exit(outcome[0] if outcome else 1)
