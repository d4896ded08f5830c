#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# compare_routes.py
# Cells, nets and layers that an ECO changed
# ------------------------------------------------------------------------------

import argparse
import collections
import re
import sys


def read_via_layers(lef_paths, def_text):
    layers = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^\s*VIA\s+(\S+).*?^\s*END\s+\1", text, re.M | re.S):
            cuts = re.findall(r"^\s*LAYER\s+(V\d+)\s*;", match.group(0), re.M)
            if cuts:
                layers[match.group(1)] = cuts[0]
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section.group(1), re.M | re.S):
            cuts = re.findall(r"\b(V\d+)\b", match.group(2))
            if cuts:
                layers[match.group(1)] = cuts[0]
    return layers


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"no {name} section")
    return match.group(1)


def statements(body):
    return [item.strip() for item in re.split(r";\s*$", body, flags=re.M) if item.strip().startswith("-")]


def components(text):
    cells = {}
    for item in statements(section(text, "COMPONENTS")):
        words = item.split()
        cells[words[1]] = " ".join(words[2:])
    return cells


def net_segments(text, name):
    nets = {}
    for item in statements(section(text, name)):
        words = item.split(None, 2)
        net = words[1]
        routing = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", item, maxsplit=1)
        segments = []
        if len(routing) > 1:
            body = re.split(r"\+ (?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]+\b", routing[1])[0]
            body = re.sub(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", " NEW ", body)
            segments = [" ".join(part.split()) for part in body.split(" NEW ") if part.strip()]
        nets[net] = collections.Counter(segments)
    return nets


def segment_layers(segment, via_layers):
    layers = {segment.split()[0]}
    for word in segment.split()[1:]:
        if word in via_layers:
            layers.add(via_layers[word])
    return layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--touched", required=True, help="nets whose pins the ECO changed, one a line")
    parser.add_argument("--frozen-layers", nargs="*", default=[])
    parser.add_argument("--max-rerouted", type=int)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    start = open(args.start).read()
    eco = open(args.eco).read()
    touched = {line.strip() for line in open(args.touched) if line.strip()}
    via_layers = read_via_layers(args.lef, start + eco)
    faults = []
    lines = []

    # Cells
    start_cells = components(start)
    eco_cells = components(eco)
    added = sorted(set(eco_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(eco_cells))
    changed = sorted(name for name in set(start_cells) & set(eco_cells) if start_cells[name] != eco_cells[name])
    lines.append(f"cells: {len(start_cells)} in the start, {len(added)} added, {len(removed)} removed, "
                 f"{len(changed)} changed in master, place or orientation")
    for name in added[:20] + removed[:20] + changed[:20]:
        lines.append(f"  {name}")
    if added or removed or changed:
        faults.append("cells changed")

    # Nets and layers
    layer_changes = collections.Counter()
    rerouted = []
    for name in ("NETS", "SPECIALNETS"):
        before = net_segments(start, name)
        after = net_segments(eco, name)
        for net in sorted(set(before) | set(after)):
            old = before.get(net, collections.Counter())
            new = after.get(net, collections.Counter())
            if old == new:
                continue
            rerouted.append((name, net))
            for segment in (old - new) + (new - old):
                for layer in segment_layers(segment, via_layers):
                    layer_changes[layer] += 1
    neighbours = [net for kind, net in rerouted if net not in touched]
    special = [net for kind, net in rerouted if kind == "SPECIALNETS"]
    lines.append(f"nets rerouted: {len(rerouted)}, {len(rerouted) - len(neighbours)} touched by the ECO "
                 f"and {len(neighbours)} neighbours; special nets changed: {len(special)}")
    for net in neighbours[:40]:
        lines.append(f"  neighbour {net}")
    lines.append("segments changed by layer: " +
                 (", ".join(f"{layer} {count}" for layer, count in sorted(layer_changes.items())) or "none"))
    frozen_hit = sorted(set(layer_changes) & set(args.frozen_layers))
    lines.append(f"frozen layers changed: {', '.join(frozen_hit) or 'none'}")
    if frozen_hit:
        faults.append("frozen layers changed")
    if special:
        faults.append("special nets changed")
    if args.max_rerouted is not None and len(rerouted) > args.max_rerouted:
        faults.append(f"{len(rerouted)} nets rerouted, ceiling {args.max_rerouted}")

    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if faults:
        print("FAIL  " + "; ".join(faults))
        return 1
    print("PASS  cells unchanged, no frozen layer changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
