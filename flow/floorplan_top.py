#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# floorplan_top.py
# Strip, partition and PLL slots and port places
# ------------------------------------------------------------------------------

import argparse
import math
import re
import sys

from floorplan_common import (M3_OFFSET, M3_PITCH, M4_OFFSET, M4_PITCH, M5_OFFSET, M5_PITCH, ROW_HEIGHT,
                              SITE_WIDTH, add_spare_arguments, read_cell_report, read_lef, read_port_names,
                              snap_down, snap_track, snap_up, spare_area, spread, write_pins)

# Least common multiple of the site width and the M5 pitch
SITE_AND_M5 = 0.432


def pin_grid_origin(low, width, orient):
    """Least x at or above low on the site grid whose M3 pin tracks match the top's."""
    step = round(SITE_WIDTH * 1000)
    pitch = round(M3_PITCH * 1000)
    offset = round(M3_OFFSET * 1000)
    start = math.ceil(round(low * 1000) / step) * step
    for candidate in range(start, start + step * pitch, step):
        if orient == "R0":
            first_track = candidate + offset
        else:
            first_track = candidate + round(width * 1000) - offset
        if (first_track - offset) % pitch == 0:
            return candidate / 1000
    sys.exit(f"no origin near {low} puts the partition's pins on the M3 tracks")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="furling_acq")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-report", required=True)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--pll-lef", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--partition", default="acq_subcarrier")
    parser.add_argument("--pll", default="deskew_pll")
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--channel", type=float, default=8.1)
    parser.add_argument("--west-channel", type=float, default=8.1)
    parser.add_argument("--north-channel", type=float, default=5.13)
    parser.add_argument("--core-space", type=float, default=0.27)
    parser.add_argument("--pll-halo", type=float, default=4.0)
    parser.add_argument("--beside-pll", type=float, default=5.4)
    parser.add_argument("--spine-utilization", type=float, default=50.0)
    parser.add_argument("--growth", type=float, default=1.25)
    parser.add_argument("--fixed-spine", type=float,
                        help="keep an earlier release's spine width (um) in place of the derived one")
    parser.add_argument("--pin-margin", type=float, default=1.08)
    add_spare_arguments(parser)
    args = parser.parse_args()

    partition_macros = read_lef([args.partition_lef])
    pll_macros = read_lef([args.pll_lef])
    if args.partition not in partition_macros:
        sys.exit(f"no LEF for {args.partition} in {args.partition_lef}")
    if args.pll not in pll_macros:
        sys.exit(f"no LEF for {args.pll} in {args.pll_lef}")
    partition = partition_macros[args.partition]
    pll = pll_macros[args.pll]
    width_p = partition["width"]
    height_p = partition["height"]
    for value, grid, what in ((width_p, SITE_WIDTH, "width"), (height_p, ROW_HEIGHT, "height")):
        if abs(value / grid - round(value / grid)) > 1e-6:
            sys.exit(f"partition {what} {value} is off the {grid} um grid")

    # ==========================================================================
    # Strip
    # ==========================================================================

    channel = snap_up(args.channel, SITE_WIDTH)
    west = snap_up(args.west_channel, SITE_WIDTH)
    north = snap_up(args.north_channel, ROW_HEIGHT)
    if channel > 12.0:
        sys.exit(f"channel of {channel:.3f} um is wider than 12 um")

    core_height = height_p + north

    # The spine holds the top level's own cells at their routed size and the
    # PLL with its halo, over the full core height.
    _, total_area, macro_area, _ = read_cell_report(args.cell_report, {args.partition, args.pll})
    cell_area = total_area - macro_area
    block_width = pll["width"] + 2 * args.pll_halo
    block_height = pll["height"] + 2 * args.pll_halo
    spare_groups, spare_cells, spare_cell_area = spare_area(args)
    spine_need = ((cell_area * args.growth + spare_cell_area) / (args.spine_utilization / 100)
                  + block_width * block_height)
    spine = snap_up(max(spine_need / core_height, block_width + 2 * args.beside_pll), SITE_WIDTH)
    if args.fixed_spine:
        spine = snap_up(args.fixed_spine, SITE_WIDTH)

    half = args.partitions // 2
    edge = args.core_space
    # The bottom edge sits on the M4 grid, so the pins on the partition's
    # side edges land on the top's M4 tracks.
    y_p = snap_up(edge, M4_PITCH) - edge
    die_height = core_height + 2 * args.core_space

    # ==========================================================================
    # Partition and spine slots
    # ==========================================================================

    # West of the spine the partitions face east in R0, east of it they are
    # mirrored (MY), so each pair stands symmetric about the spine axis.
    # Each slot is moved east by a few sites at most, so that the partition's
    # north pins, which lie on its own M3 tracks, also lie on the top's. In MY
    # the pin tracks count from the east edge. Without this the router finds
    # no access to them.
    slots = []
    x = west
    for index in range(half):
        x = pin_grid_origin(edge + x, width_p, "R0") - edge
        slots.append((x, y_p, "R0"))
        x += width_p + channel
    spine_x = x
    x = spine_x + spine + channel
    for index in range(half):
        x = pin_grid_origin(edge + x, width_p, "MY") - edge
        slots.append((x, y_p, "MY"))
        x += width_p + channel
    core_width = x - channel
    die_width = core_width + 2 * args.core_space
    axis = edge + spine_x + spine / 2

    # ==========================================================================
    # PLL
    # ==========================================================================

    # At the north end of the spine, its halo against the core's north edge.
    # The origin sits on the site grid and on an M5 track, so its pins, one
    # track wide, land on tracks.
    pll_x = round(snap_track(axis - pll["width"] / 2, SITE_AND_M5, 0.0), 3)
    pll_y = edge + snap_down(core_height - args.pll_halo - pll["height"], ROW_HEIGHT)

    # ==========================================================================
    # Ports
    # ==========================================================================

    ports = read_port_names(args.netlist, args.top)
    pins = []
    placed = set()

    # Subcarrier inputs above their partition pins
    for index, (x0, _, orient) in enumerate(slots):
        prefix = f"north_sc{index}_"
        for name in [port for port in ports if port.startswith(prefix) and not port.endswith("_clk_out")]:
            inner = "sc_" + name[len(prefix):]
            if inner not in partition["pins"]:
                sys.exit(f"{name}: partition has no pin {inner}")
            local_x = partition["pins"][inner][0]
            if orient == "MY":
                local_x = width_p - local_x
            x = snap_track(edge + x0 + local_x, M5_PITCH, M5_OFFSET)
            pins.append((name, "M5", x, die_height))
            placed.add(name)

    # Each lane's forwarded clock above the channel on its partition's
    # spine-facing side, where that partition's clock drop stands
    for index, (x0, _, orient) in enumerate(slots):
        name = f"north_sc{index}_clk_out"
        if name not in ports:
            sys.exit(f"no port {name}")
        if orient == "R0":
            x = edge + x0 + width_p + channel / 2
        else:
            x = edge + x0 - channel / 2
        pins.append((name, "M5", snap_track(x, M5_PITCH, M5_OFFSET), die_height))
        placed.add(name)

    # Reference clock above the PLL
    pins.append(("ref_clk", "M5", snap_track(axis, M5_PITCH, M5_OFFSET), die_height))
    placed.add("ref_clk")

    # Results along the spine's south edge, with their forwarded clock in
    # the middle, next to the port registers' centre
    south = [port for port in ports if port.startswith("south_") and port != "south_clk_out"]
    if "south_clk_out" not in ports:
        sys.exit("no port south_clk_out")
    south.insert(len(south) // 2, "south_clk_out")
    low = edge + spine_x + args.pin_margin
    high = edge + spine_x + spine - args.pin_margin
    if (high - low) / max(1, len(south) - 1) < 2 * M5_PITCH:
        sys.exit(f"{len(south)} south ports do not fit the spine at two M5 pitches")
    for name, x in zip(south, spread(len(south), low, high)):
        pins.append((name, "M5", snap_track(x, M5_PITCH, M5_OFFSET), 0.0))
        placed.add(name)

    # Register port, test and control on the west edge, north to south
    west_ports = [port for port in ports if port not in placed]
    unknown = [port for port in west_ports if not re.match(r"(reg_|scan_|core_rst_n|pll_bypass)", port)]
    if unknown:
        sys.exit(f"ports without an edge: {' '.join(unknown)}")
    low = edge + args.pin_margin
    high = die_height - edge - args.pin_margin
    for name, y in zip(west_ports, reversed(spread(len(west_ports), low, high))):
        pins.append((name, "M4", 0.0, snap_track(y, M4_PITCH, M4_OFFSET)))

    # ==========================================================================
    # Channels
    # ==========================================================================

    channels = [("west", edge, edge, edge + west, edge + height_p)]
    for index in range(args.partitions - 1):
        x1 = edge + slots[index][0] + width_p
        x2 = edge + slots[index + 1][0]
        if index == half - 1:
            channels.append(("spine_west", x1, edge, x1 + channel, edge + height_p))
            channels.append(("spine_east", x2 - channel, edge, x2, edge + height_p))
        else:
            channels.append((f"between_{index}_{index + 1}", x1, edge, x2, edge + height_p))
    channels.append(("north", edge, edge + height_p, edge + core_width, edge + core_height))

    # ==========================================================================
    # Output
    # ==========================================================================

    aspect = die_width / die_height
    with open(args.output, "w") as out:
        out.write("# Generated by flow/floorplan_top.py\n")
        out.write(f"# partition                {width_p:.3f} x {height_p:.3f} um\n")
        out.write(f"# top cell area            {cell_area:.1f} um2, {cell_area * args.growth:.1f} routed\n")
        out.write(f"# spare cells              {spare_cells} in {spare_groups} groups, {spare_cell_area:.1f} um2\n")
        spine_utilization = args.spine_utilization
        if args.fixed_spine:
            spine_utilization *= spine_need / (spine * core_height)
        out.write(f"# spine                    {spine:.3f} x {core_height:.3f} um at "
                  f"{spine_utilization:.0f} % with the PLL block\n")
        out.write(f"# channels                 {channel:.3f} um, west {west:.3f} um, north {north:.3f} um\n")
        out.write(f"# die                      {die_width:.3f} x {die_height:.3f} um, {aspect:.2f}:1\n\n")

        out.write(f"set footprint(die)        {{0 0 {die_width:.3f} {die_height:.3f}}}\n")
        out.write(f"set footprint(core)       {{{edge:.3f} {edge:.3f} {edge + core_width:.3f} "
                  f"{edge + core_height:.3f}}}\n")
        out.write(f"set footprint(spine)      {{{edge + spine_x:.3f} {edge:.3f} {edge + spine_x + spine:.3f} "
                  f"{edge + core_height:.3f}}}\n")
        out.write(f"set footprint(axis)       {axis:.3f}\n")
        out.write(f"set footprint(pll)        {{{pll_x:.3f} {pll_y:.3f}}}\n")
        out.write(f"set footprint(pll_halo)   {args.pll_halo:.3f}\n")
        out.write(f"set footprint(aspect)     {aspect:.3f}\n\n")

        out.write("set footprint(partition_slots) {\n")
        for x, y, orient in slots:
            out.write(f"    {{{edge + x:.3f} {edge + y:.3f} {orient}}}\n")
        out.write("}\n\n")

        out.write("set footprint(channels) {\n")
        for name, x1, y1, x2, y2 in channels:
            out.write(f"    {{{name:<16} {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f}}}\n")
        out.write("}\n\n")

        write_pins(out, pins)


if __name__ == "__main__":
    main()
