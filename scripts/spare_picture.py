#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# spare_picture.py
# Layout picture with the spare cells marked
# ------------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from check_floorplan import SPARE_NAME, ReadError, read_used_spares  # noqa

COMPONENT = re.compile(r"^\s*-\s+(spare_g\d+_\S+)\s+(\S+)(.*?);", re.S | re.M)
LOCATION = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")

# Metals pale, as in the GDS stage's picture, the marks on top
PICTURE_LAYERS = [(19, 0, 0xc8c8c8), (20, 0, 0xb4c8dc), (30, 0, 0xc8dcb4), (40, 0, 0xdcc8b4),
                  (50, 0, 0xd2b4d2), (60, 0, 0xb4d2d2), (70, 0, 0xdcdcb4)]
GATE_LAYER = (1000, 0, 0xff2020)
FLOP_LAYER = (1001, 0, 0x2050ff)
USED_LAYER = (1002, 0, 0x00b040)
LABEL_LAYER = (1003, 0, 0x000000)
LABEL_BACK_LAYER = (1004, 0, 0xffffff)


def read_spares(path):
    with open(path) as stream:
        text = stream.read()
    units = UNITS.search(text)
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if not units or start < 0 or end < 0:
        raise ValueError(f"{path}: no units or no COMPONENTS section")
    spares = []
    for name, master, rest in COMPONENT.findall(text[start:end]):
        location = LOCATION.search(rest)
        if not location:
            raise ValueError(f"{path}: spare {name} is not placed")
        spares.append((name, master, int(location.group(1)), int(location.group(2))))
    return spares, int(units.group(1))


def draw(layout_file, picture, width, box=None, marks=(GATE_LAYER, FLOP_LAYER)):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.load_layout(layout_file, False)
    view.clear_layers()
    for layer, datatype, colour in PICTURE_LAYERS + list(marks):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    if box is None:
        view.zoom_fit()
        box = view.active_cellview().layout().top_cell().dbbox()
    else:
        view.zoom_box(box)
    view.save_image(picture, width, int(width * box.height() / box.width()))


def label_used(layout, top, spares, used, units, size, window):
    """One label a group beside its used spares, on the side toward the middle of the window."""
    generator = db.TextGenerator.default_generator()
    scale = size / generator.dheight()
    index = layout.layer(LABEL_LAYER[0], LABEL_LAYER[1])
    back = layout.layer(LABEL_BACK_LAYER[0], LABEL_BACK_LAYER[1])
    places = {name: (x / units, y / units) for name, _, x, y in spares}
    groups = {}
    for name in sorted(used):
        group, kind, number = SPARE_NAME.match(name).groups()
        groups.setdefault(f"spare_g{group}", []).append((name, f"{kind}{number}"))
    middle = window.center().x
    for group, members in sorted(groups.items()):
        xs = [places[name][0] for name, _ in members]
        ys = [places[name][1] for name, _ in members]
        short = [label for _, label in members]
        lines = [group] + [" ".join(short[start:start + 3]) for start in range(0, len(short), 3)]
        texts = [generator.text(line, layout.dbu, scale) for line in lines]
        text_width = max(text.bbox().width() for text in texts) * layout.dbu
        gap = size
        x = max(xs) + gap if (min(xs) + max(xs)) / 2 < middle else min(xs) - gap - text_width
        y = max(ys) + size
        pad = size / 4
        top.shapes(back).insert(db.DBox(x - pad, y - 1.4 * size * (len(lines) - 1) - pad,
                                        x + text_width + pad, y + size + pad))
        for line, text in enumerate(texts):
            shift = db.Vector(round(x / layout.dbu), round((y - 1.4 * size * line) / layout.dbu))
            top.shapes(index).insert(text.moved(shift))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--picture", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--mark", type=float, default=1.5, help="mark size (um)")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="draw this area (um) rather than the whole layout")
    parser.add_argument("--scratch", required=True, help="GDS with the marks, written for the picture")
    parser.add_argument("--used-spares", metavar="FILE",
                        help="spares that a metal-only ECO has taken, marked green and labelled; --def is the ECO's")
    parser.add_argument("--label", type=float, help="label height (um), a fortieth of the picture's width by default")
    args = parser.parse_args()

    try:
        spares, units = read_spares(args.def_path)
        used = read_used_spares(args.used_spares) if args.used_spares else []
    except (OSError, ValueError, ReadError) as error:
        print(f"FAIL  {error}")
        return 1
    if not spares:
        print(f"FAIL  no spare cells in {args.def_path}")
        return 1
    gates = {name for name, _, _, _ in spares if SPARE_NAME.match(name) and SPARE_NAME.match(name).group(2) != "tie"}
    strangers = sorted(set(used) - gates)
    if strangers:
        print(f"FAIL  listed as used, not a spare gate or flop of {args.def_path}: {' '.join(strangers)}")
        return 1

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    half = args.mark / 2
    flops = 0
    for name, master, x, y in spares:
        layer = FLOP_LAYER if master.startswith("SDF") else GATE_LAYER
        if name in used:
            layer = USED_LAYER
        flops += layer == FLOP_LAYER
        index = layout.layer(layer[0], layer[1])
        top.shapes(index).insert(db.DBox(x / units - half, y / units - half, x / units + half, y / units + half))
    box = db.DBox(*args.window) if args.window else None
    if used:
        window = box or top.dbbox()
        label_used(layout, top, spares, set(used), units, args.label or window.width() / 40, window)
    layout.write(args.scratch)

    marks = (GATE_LAYER, FLOP_LAYER, USED_LAYER, LABEL_BACK_LAYER, LABEL_LAYER) if used else (GATE_LAYER, FLOP_LAYER)
    draw(args.scratch, args.picture, args.width, box, marks)
    text = f"marked {len(spares) - flops - len(set(used))} spare gates and tie cells (red) and {flops} spare flops (blue)"
    if used:
        text += f", and {len(set(used))} used spares (green, labelled by group)"
    print(f"{text} in {args.picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
