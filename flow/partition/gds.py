#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds.py
# Routed DEF streamed to GDS with the kit's cells
# ------------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


# Routing metals as layer, datatype and colour, lowest first
PICTURE_LAYERS = [
    (19, 0, 0x909090),
    (20, 0, 0x2f5fd0),
    (30, 0, 0x2f9f4f),
    (40, 0, 0xe08020),
    (50, 0, 0xc02040),
]


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--black-box", nargs="*", default=[])
    parser.add_argument("--output", required=True)
    parser.add_argument("--picture", nargs=2, action="append", default=[], metavar=("PNG", "WIDTH"))
    return parser.parse_args()


def read_routed_layout(arguments):
    technology = db.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.lef_files = arguments.lef
    lefdef.read_lef_with_def = False
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    return layout


def merge_cell_layouts(layout, macro_names, gds_files, black_boxes):
    # Every master of the DEF comes in as a cell of its LEF shapes. Those with
    # a layout in the kit take its content instead, and the black boxes are
    # left empty, as they have no layout of their own.
    top_index = layout.top_cell().cell_index()
    masters = {}
    for instance in layout.cell(top_index).each_inst():
        if instance.cell.name in macro_names:
            masters[instance.cell.name] = instance.cell.cell_index()

    found = set()
    for gds_file in gds_files:
        library = db.Layout()
        library.read(gds_file)
        for name, index in masters.items():
            if name in found or not library.has_cell(name):
                continue
            target = layout.cell(index)
            target.clear()
            target.copy_tree(library.cell(name))
            found.add(name)

    empty = []
    missing = []
    for name, index in masters.items():
        if name in found:
            continue
        if name in black_boxes:
            layout.cell(index).clear()
            empty.append(name)
        else:
            missing.append(name)
    return sorted(found), sorted(empty), sorted(missing)


def lef_macros(lef_files):
    names = set()
    for lef_file in lef_files:
        with open(lef_file) as stream:
            names.update(re.findall(r"^\s*MACRO\s+(\S+)", stream.read(), re.MULTILINE))
    return names


def draw_picture(layout_file, picture, width):
    # The metals alone, solid, so that the SRAMs (black boxes) stand out empty.
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.load_layout(layout_file, False)
    view.clear_layers()
    for layer, datatype, colour in PICTURE_LAYERS:
        node = lay.LayerPropertiesNode()
        node.source = f"{layer}/{datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    box = view.active_cellview().layout().top_cell().dbbox()
    view.save_image(picture, width, int(width * box.height() / box.width()))


def main():
    arguments = parse_arguments()
    layout = read_routed_layout(arguments)
    found, empty, missing = merge_cell_layouts(layout, lef_macros(arguments.lef), arguments.gds,
                                               set(arguments.black_box))

    print(f"cells from the kit's layout: {len(found)}")
    print(f"black boxes left empty: {' '.join(empty) if empty else 'none'}")
    if missing:
        print(f"cells without a layout: {' '.join(missing)}", file=sys.stderr)
        return 1

    layout.write(arguments.output)
    print(f"wrote {arguments.output}")

    for picture, width in arguments.picture:
        draw_picture(arguments.output, picture, int(width))
        print(f"wrote {picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
