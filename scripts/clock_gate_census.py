#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# clock_gate_census.py
# Registers behind each clock gate of a routed netlist
# ------------------------------------------------------------------------------

"""Lists each clock gate of a flat gate netlist with the registers that its
gated clock reaches through the clock tree's buffers and inverters, counted
by the unit that their names keep, and the registers on no gate.

    clock_gate_census.py NETLIST [--top MODULE] [--activity FILE] [--rst FILE]

With --activity, the sign-off power check's activity file of the same
netlist, each gate gets its duty in the workload: the toggle rate of its
gated clock over that of its clock pin.

The script fails on a netlist that it cannot read, on a gate whose gated
clock reaches no register, and when the registers behind gates and those on
no gate do not add up to every register of the netlist.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
GATE = re.compile(r"^ICG")
REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC)")
TREE_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")


class CensusError(Exception):
    pass


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    start = re.search(rf"\bmodule\s+{re.escape(top)}\b", text) if top else re.search(r"\bmodule\b", text)
    if not start:
        raise CensusError(f"{path}: no module {top or ''}")
    end = text.find("endmodule", start.end())
    if end < 0:
        raise CensusError(f"{path}: module without endmodule")
    body = text[start.end():end]
    outputs = set()
    for declaration in re.finditer(r"\boutput\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", body):
        outputs.update(name.strip().lstrip("\\") for name in declaration.group(1).split(","))
    cells = {}
    for found in INSTANCE.finditer(body):
        master, name, pins = found.groups()
        if master in {"module", "input", "output", "inout", "wire", "assign"}:
            continue
        cells[name.lstrip("\\")] = (master, {pin: net.lstrip("\\") for pin, net in CONNECTION.findall(pins)})
    if not cells:
        raise CensusError(f"{path}: no instances read")
    return cells, outputs


def unit_of(name):
    if re.match(r"spare_g\d+_", name):
        return "(spares)"
    parts = name.split(".")
    if parts[0] == "u_spine" and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0] if len(parts) > 1 else "(top)"


def census(cells, outputs):
    loads = defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in {"A", "CLK"}:
                loads[net].append((name, pin))
    gates = {}
    behind = set()
    for name, (master, pins) in sorted(cells.items()):
        if not GATE.match(master):
            continue
        seen = set()
        registers = []
        ports = []
        nets = [pins.get("GCLK")]
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in outputs:
                ports.append(net)
            for load, pin in loads.get(net, []):
                load_master, load_pins = cells[load]
                if REGISTER.match(load_master) and pin == "CLK":
                    registers.append(load)
                elif TREE_CELL.match(load_master) and pin == "A":
                    nets.append(load_pins.get("Y"))
        if not registers and not ports:
            raise CensusError(f"clock gate {name} ({master}) reaches no register and no port")
        units = Counter(unit_of(r) for r in registers)
        for port in ports:
            units[f"port {port}"] += 0
        gates[name] = (master, pins.get("ENA"), pins.get("SE"), units)
        behind.update(registers)
    all_registers = [name for name, (master, _) in cells.items() if REGISTER.match(master)]
    free = Counter(unit_of(r) for r in all_registers if r not in behind)
    if len(behind) + sum(free.values()) != len(all_registers):
        raise CensusError("registers behind gates and on no gate do not add up")
    return gates, free, len(all_registers)


ACTIVITY = re.compile(r'^set\s+"::so::activity\((.+)\)"\s+\{(\S+)\s+(\S+)\}\s*$')


def read_activity(path):
    rates = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            if line.startswith("foreach "):
                # the annotation loop that closes the file
                break
            found = ACTIVITY.match(line)
            if not found:
                raise CensusError(f"{path}:{number}: unparsed line")
            rates[found.group(1).replace("\\", "")] = float(found.group(2))
    if not rates:
        raise CensusError(f"{path}: no activity read")
    return rates


def duty(rates, gate):
    clock = rates.get(f"{gate}.CLK")
    gated = rates.get(f"{gate}.GCLK")
    if clock is None or gated is None:
        raise CensusError(f"no activity of {gate}'s clock pins")
    return 0.0 if clock == 0 else gated / clock


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--activity", help="the power check's activity file, for each gate's duty")
    parser.add_argument("--rst", help="write the table as RST too")
    args = parser.parse_args()
    try:
        gates, free, total = census(*read_netlist(args.netlist, args.top))
        rates = read_activity(args.activity) if args.activity else None
        duties = {name: duty(rates, name) for name in gates} if rates else {}
    except (CensusError, OSError) as error:
        print(f"FAIL  {error}")
        return 1
    lines = [f"Clock gates of {args.netlist}: {len(gates)}, registers {total}", ""]
    rows = []
    for name, (master, enable, test_enable, units) in gates.items():
        count = sum(units.values())
        where = ", ".join(unit if unit.startswith("port ") else f"{unit} {n}" for unit, n in sorted(units.items()))
        rows.append((name, master, str(count), f"{100 * duties[name]:.2f}%" if duties else "-", where))
    rows.append(("(no gate)", "-", str(sum(free.values())), "-",
                 ", ".join(f"{unit} {n}" for unit, n in sorted(free.items()))))
    header = ("Gate", "Cell", "Registers", "Duty", "Units")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(5)]
    rule = "  ".join("=" * w for w in widths)
    table = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    table += ["  ".join(c.ljust(w) for c, w in zip(row, widths)) for row in rows]
    table.append(rule)
    print("\n".join(lines + table))
    if args.rst:
        with open(args.rst, "w") as handle:
            handle.write(f".. Written by scripts/clock_gate_census.py from {args.netlist}\n\n")
            handle.write("\n".join(table) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
