#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# eco_picture.py
# Layout picture with the ECO's cells marked
# ------------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S | re.M)
LOCATION = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")

# Metals as in the GDS stage's picture, the marks on top
PICTURE_LAYERS = [(19, 0, 0xc8c8c8), (20, 0, 0xb4c8dc), (30, 0, 0xc8dcb4), (40, 0, 0xdcc8b4),
                  (50, 0, 0xd2b4d2), (60, 0, 0xb4d2d2), (70, 0, 0xdcdcb4)]
REMOVED_LAYER = (1001, 0, 0x2050ff)
ADDED_LAYER = (1000, 0, 0xff2020)


def read_components(path):
    with open(path) as stream:
        text = stream.read()
    units = UNITS.search(text)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if not units or start < 0 or end < 0:
        raise ValueError(f"{path}: no units or no COMPONENTS section")
    components = {}
    for name, master, rest in COMPONENT.findall(text[start:end]):
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        location = LOCATION.search(rest)
        if location:
            components[name] = (master, int(location.group(1)), int(location.group(2)))
    return components, int(units.group(1))


def mark(layout, cell, layer, places, units, size):
    index = layout.layer(layer[0], layer[1])
    half = size / 2
    for _, x, y in places:
        box = db.DBox(x / units - half, y / units - half, x / units + half, y / units + half)
        cell.shapes(index).insert(box)


def draw(layout_file, picture, width, box=None):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(layout_file, False)
    view.clear_layers()
    for layer, datatype, colour in PICTURE_LAYERS + [REMOVED_LAYER, ADDED_LAYER]:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if (layer, datatype) != REMOVED_LAYER[:2] else 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    if box is None:
        view.zoom_fit()
        box = view.active_cellview().layout().top_cell().dbbox()
    else:
        view.zoom_box(box)
    view.save_image(picture, width, int(width * box.height() / box.width()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True, help="the ECO's GDS")
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--eco-def", required=True)
    parser.add_argument("--picture", required=True, help="the whole strip")
    parser.add_argument("--detail", required=True, help="the changed area")
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--scratch", required=True, help="GDS with the marks, written for the pictures")
    args = parser.parse_args()

    try:
        start, units = read_components(args.start_def)
        after, _ = read_components(args.eco_def)
    except (OSError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1
    added = [after[name] for name in sorted(set(after) - set(start))]
    removed = [start[name] for name in sorted(set(start) - set(after))]
    if not added or not removed:
        print(f"FAIL  {len(added)} cells added and {len(removed)} removed: no ECO to draw")
        return 1

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    mark(layout, top, REMOVED_LAYER, removed, units, 2.0)
    mark(layout, top, ADDED_LAYER, added, units, 1.2)
    layout.write(args.scratch)
    draw(args.scratch, args.picture, args.width)

    xs = [x / units for _, x, _ in added + removed]
    ys = [y / units for _, _, y in added + removed]
    box = db.DBox(min(xs) - 10, min(ys) - 10, max(xs) + 10, max(ys) + 10)
    draw(args.scratch, args.detail, args.width, box)
    print(f"marked {len(added)} added cells (red) and {len(removed)} removed (blue) in {args.picture} "
          f"and {args.detail}, the changed area {box.width():.1f} x {box.height():.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
