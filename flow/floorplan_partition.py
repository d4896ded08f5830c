#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# floorplan_partition.py
# Partition core size, macro slots and pin places
# ------------------------------------------------------------------------------

import argparse
import math
import sys

from floorplan_common import (M3_OFFSET, M3_PITCH, M4_OFFSET, M4_PITCH, M5_PITCH, ROW_HEIGHT, SITE_WIDTH,
                              add_spare_arguments, read_cell_report, read_lef, read_ports, snap_down, snap_up,
                              spare_area, spread, write_pins)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--cell-report", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--utilization", type=float, default=52.0)
    parser.add_argument("--growth", type=float, default=1.25)
    parser.add_argument("--partitions", type=int, default=8)
    parser.add_argument("--strip-aspect", type=float, default=6.0)
    parser.add_argument("--strip-extra-width", type=float, default=122.0)
    parser.add_argument("--strip-extra-height", type=float, default=5.0)
    parser.add_argument("--column-macro", default="fakeregfile_64x64")
    parser.add_argument("--edge-macro", default="fakeram_256x64")
    parser.add_argument("--macro-gap", type=float, default=1.08)
    parser.add_argument("--pin-keepout", type=float, default=3.0)
    parser.add_argument("--below-column", type=float, default=5.4)
    parser.add_argument("--core-space", type=float, default=0.27)
    parser.add_argument("--fixed-core", type=int, nargs=2, metavar=("SITES", "ROWS"),
                        help="keep an earlier release's core in place of the derived one")
    parser.add_argument("--columns", type=int, default=1,
                        help="register file columns against the west edge, side by side")
    parser.add_argument("--channel-share", type=float, default=0.5,
                        help="share of the M3 and M5 tracks of the channel between two columns that the "
                             "outer column's nets may take")
    add_spare_arguments(parser)
    args = parser.parse_args()

    macros = {name: macro for name, macro in read_lef(args.lef).items() if macro["block"]}
    cells, area, macro_liberty_area, macro_count = read_cell_report(args.cell_report, macros)
    for name in (args.column_macro, args.edge_macro):
        if name not in macros:
            sys.exit(f"no LEF for {name}")

    # Core area
    # Utilization counts cells, taps and macros over the core, so the macros'
    # footprint joins the routed cell area before the division.
    cell_area = area - macro_liberty_area
    routed_area = cell_area * args.growth
    macro_area = sum(macros[name]["width"] * macros[name]["height"] * count
                     for name, count in macro_count.items())
    core_area = (routed_area + macro_area) / (args.utilization / 100)
    spare_groups, spare_cells, spare_cell_area = spare_area(args)
    spare_core_area = spare_cell_area / (args.utilization / 100)

    # Strip of partitions, spine and channels near the aspect ratio
    # N * W + extra_w = aspect * (H + extra_h) and W * H = core_area give a
    # quadratic in H.
    n = args.partitions
    a = args.strip_aspect
    b_term = a * args.strip_extra_height - args.strip_extra_width
    height = (-b_term + math.sqrt(b_term ** 2 + 4 * a * n * core_area)) / (2 * a)

    column = macros[args.column_macro]
    edge = macros[args.edge_macro]
    column_count = macro_count.get(args.column_macro, 0)
    if args.columns < 1 or column_count % args.columns:
        sys.exit(f"{column_count} {args.column_macro} do not make {args.columns} equal columns")
    per_column = column_count // args.columns
    column_height = per_column * column["height"] + (per_column - 1) * args.macro_gap
    # Rows must remain below the column, where its M5 straps meet the core grid
    height = max(height, column_height + args.below_column)

    # The strip height is held by its neighbours, so the spares widen the
    # core and leave its height as the logic sets it.
    rows = math.ceil(height / ROW_HEIGHT - 1e-9)
    height = rows * ROW_HEIGHT
    sites = math.ceil((core_area + spare_core_area) / height / SITE_WIDTH - 1e-9)
    if args.fixed_core:
        sites, rows = args.fixed_core
        height = rows * ROW_HEIGHT
        if height < column_height + args.below_column:
            sys.exit(f"a fixed core of {rows} rows is lower than the register file column")
    width = sites * SITE_WIDTH
    die_width = width + 2 * args.core_space
    die_height = height + 2 * args.core_space
    strip_width = n * die_width + args.strip_extra_width
    strip_height = die_height + args.strip_extra_height

    # Positions from here on are in die coordinates, where the tracks start.
    margin = args.core_space

    # Register file column against the west edge, pins facing east
    # Macro pins sit 0.012 above a multiple of 0.048 from the macro's corner,
    # so a macro corner on that multiple puts every pin on an M4 track.
    column_orient = "MY" if column["pins_on_left"] else "R0"
    column_slots = []
    top = snap_down(margin + height - column["height"], M4_PITCH)
    channel = 0.0
    if args.columns == 1:
        for index in range(column_count):
            y = snap_down(top - index * (column["height"] + args.macro_gap), M4_PITCH)
            column_slots.append((margin, y, column_orient))
    else:
        # Columns side by side from the west edge, every one with its pins
        # facing east. The nets of each column but the last run north and
        # south on M3 and M5 in the channel east of it, to the rows between
        # its macros, so the channel is sized from the macro's signal pins.
        # In each column the first macro stands at the north end of the core
        # and the last at its south end, and slots are listed row by row
        # from the north, west to east, so that the delay lines, which the
        # floorplan stage takes first, fill the north row.
        if per_column != 2:
            sys.exit(f"columns of {per_column} macros: only columns of two are laid out")
        # Each column's west edge stands on the site grid.
        pins = len(column["pins"])
        least = pins / (args.channel_share * (1 / M3_PITCH + 1 / M5_PITCH))
        offsets = [snap_up(index * (column["width"] + least), SITE_WIDTH) for index in range(args.columns)]
        channel = offsets[1] - column["width"]
        bottom = snap_up(margin, M4_PITCH)
        for y in (top, bottom):
            for offset in offsets:
                column_slots.append((round(margin + offset, 3), y, column_orient))
    columns_width = (offsets[-1] if args.columns > 1 else 0.0) + column["width"]

    # Trace SRAM at the south end of the east edge, pins facing west
    edge_orient = "R0" if edge["pins_on_left"] else "MY"
    edge_slot = (round(margin + width - edge["width"], 3), snap_up(margin, M4_PITCH), edge_orient)

    # North pins over the width that the column leaves free
    ports = read_ports(args.netlist, args.top)
    north = [name for name, _ in ports if name.startswith("sc_")]
    east = [name for name, _ in ports if not name.startswith("sc_")]
    north_data = [name for name in north if name.startswith("sc_data")]
    north_control = [name for name in north if not name.startswith("sc_data")]
    middle = len(north_data) // 2
    north = north_data[:middle] + north_control + north_data[middle:]
    north_low = margin + columns_width + args.pin_keepout
    north_high = margin + width - args.pin_keepout
    pins = []
    for name, x in zip(north, spread(len(north), north_low, north_high)):
        x = snap_down(x - M3_OFFSET, M3_PITCH) + M3_OFFSET
        pins.append((name, "M3", x, die_height))

    # East pins above the trace SRAM, clock in the middle
    east_low = edge_slot[1] + edge["height"] + args.pin_keepout
    east_high = margin + height - args.pin_keepout
    clock = [name for name in east if name == "clk"]
    others = [name for name in east if name != "clk"]
    half = len(others) // 2
    east = others[:half] + clock + others[half:]
    for name, y in zip(east, spread(len(east), east_low, east_high)):
        y = snap_down(y - M4_OFFSET, M4_PITCH) + M4_OFFSET
        pins.append((name, "M4", die_width, y))

    utilization = (routed_area + spare_cell_area + macro_area) / (width * height) * 100
    summary = [
        f"synthesized cells        {cells}",
        f"synthesized area         {area:.1f} um2 (macros {macro_liberty_area:.1f})",
        f"routed cell estimate     {routed_area:.1f} um2 (x {args.growth})",
        f"spare cells              {spare_cells} in {spare_groups} groups, {spare_cell_area:.1f} um2",
        f"macro footprint          {macro_area:.1f} um2",
        f"core                     {width:.3f} x {height:.3f} um ({sites} sites, {rows} rows)",
        f"die                      {die_width:.3f} x {die_height:.3f} um",
        f"estimated utilization    {utilization:.1f} %",
        *([f"register file columns    {args.columns}, channel {channel:.3f} um for "
           f"{len(column['pins'])} signal pins"] if args.columns > 1 else []),
        f"strip                    {strip_width:.1f} x {strip_height:.1f} um, {strip_width / strip_height:.2f}:1",
    ]

    with open(args.output, "w") as tcl:
        tcl.write("# generated by flow/floorplan_partition.py\n")
        for line in summary:
            tcl.write(f"# {line}\n")
        tcl.write("\n")
        tcl.write(f"set footprint(rows)  {rows}\n")
        tcl.write(f"set footprint(sites) {sites}\n")
        tcl.write(f"set footprint(width)  {width:.3f}\n")
        tcl.write(f"set footprint(height) {height:.3f}\n")
        tcl.write(f"set footprint(core_space) {args.core_space:.3f}\n\n")
        tcl.write(f"set footprint(column_macro) {args.column_macro}\n")
        tcl.write("set footprint(column_slots) {\n")
        for x, y, orient in column_slots:
            tcl.write(f"    {{{x:.3f} {y:.3f} {orient}}}\n")
        tcl.write("}\n\n")
        tcl.write(f"set footprint(edge_macro) {args.edge_macro}\n")
        tcl.write(f"set footprint(edge_slot) {{{edge_slot[0]:.3f} {edge_slot[1]:.3f} {edge_slot[2]}}}\n\n")
        write_pins(tcl, pins)

    print("\n".join(summary))


if __name__ == "__main__":
    main()
