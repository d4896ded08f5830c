#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_netlists.py
# Connectivity of two flat netlists, compared pin by pin
# ------------------------------------------------------------------------------

import argparse
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flatten_netlist import NetlistError, bits, read_netlist  # noqa: E402


def connectivity(path, top):
    """Masters by instance, and each net as the set of pins and ports on it."""
    module = read_netlist(path)[top]
    masters = {}
    nets = defaultdict(set)
    for name, (direction, msb, lsb) in module.ports.items():
        for bit in bits(msb, lsb):
            label = name if bit is None else f"{name}[{bit}]"
            nets[label].add(f"port {label}")
    for master, name, connections in module.instances:
        masters[name] = master
        for pin, terms in connections:
            for index, (net, bit) in enumerate(terms):
                if net == "constant":
                    nets[f"constant {bit}"].add(f"{name} {pin}.{index}")
                    continue
                label = net.strip() if bit is None else f"{net.strip()}[{bit}]"
                nets[label].add(f"{name} {pin}.{index}")
    groups = {frozenset(pins) for pins in nets.values() if pins}
    return masters, groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, help="the hierarchical pair, linked and written flat")
    parser.add_argument("--candidate", required=True, help="the hand-off netlist, linked and written back")
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        reference_masters, reference_nets = connectivity(args.reference, args.top)
        candidate_masters, candidate_nets = connectivity(args.candidate, args.top)
    except (OSError, KeyError, NetlistError) as error:
        print(f"FAIL  cannot read a netlist: {error}")
        return 1

    lines = [f"{'':28} {'reference':>12} {'candidate':>12}",
             f"{'instances':28} {len(reference_masters):12d} {len(candidate_masters):12d}",
             f"{'nets':28} {len(reference_nets):12d} {len(candidate_nets):12d}",
             f"{'connections':28} {sum(map(len, reference_nets)):12d} {sum(map(len, candidate_nets)):12d}"]

    failures = []
    only_reference = sorted(set(reference_masters) - set(candidate_masters))
    only_candidate = sorted(set(candidate_masters) - set(reference_masters))
    other_master = sorted(name for name in set(reference_masters) & set(candidate_masters)
                          if reference_masters[name] != candidate_masters[name])
    if only_reference:
        failures.append(f"{len(only_reference)} instances missing, such as {', '.join(only_reference[:3])}")
    if only_candidate:
        failures.append(f"{len(only_candidate)} instances added, such as {', '.join(only_candidate[:3])}")
    if other_master:
        failures.append(f"{len(other_master)} instances of another cell, such as {', '.join(other_master[:3])}")
    differing = reference_nets ^ candidate_nets
    if differing:
        sample = sorted(min(group) for group in differing)[:3]
        failures.append(f"{len(differing)} nets connect other pins, such as the nets on {'; '.join(sample)}")

    lines.append("")
    lines.extend(f"FAIL  {failure}" for failure in failures)
    if not failures:
        lines.append("PASS  same instances, cells and pin connections")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
