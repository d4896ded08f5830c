#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds.py
# Routed DEF merged with the kit's and the blocks' GDS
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
    (60, 0, 0x8040c0),
    (70, 0, 0x20a0a0),
]


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="kit cell libraries")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NAME", "GDS"),
                        help="hardened block and its routed GDS")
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


def copy_content(target, source, layer_mapping):
    for layer_index in source.layout().layer_indexes():
        target.shapes(layer_mapping.layer_mapping(layer_index)).insert(source.shapes(layer_index))


def read_library(path, layout):
    library = db.Layout()
    library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-12:
        sys.exit(f"{path}: database unit {library.dbu} against {layout.dbu} of the DEF")
    layer_mapping = db.LayerMapping()
    layer_mapping.create_full(layout, library)
    return library, layer_mapping


def merge_kit_cells(layout, gds_files):
    # Each master of the DEF comes in with its LEF shapes, which the kit's
    # layout replaces. Kit cells are flat.
    top = layout.top_cell()
    masters = {instance.cell.name: instance.cell_index for instance in top.each_inst()}
    found = set()
    for gds_file in gds_files:
        library, layer_mapping = read_library(gds_file, layout)
        for name, index in masters.items():
            if name in found or not library.has_cell(name):
                continue
            target = layout.cell(index)
            target.clear()
            copy_content(target, library.cell(name), layer_mapping)
            found.add(name)
    return found


def merge_block(layout, name, gds_file, kit_cells):
    # The block's abstract gives way to its routed layout. Its kit cells are
    # the same cells as the top's, so they are shared by name. Its own vias
    # and macros keep their names unless the top already uses a name.
    library, layer_mapping = read_library(gds_file, layout)
    if not library.has_cell(name) or not layout.has_cell(name):
        sys.exit(f"{name}: no such cell in {gds_file} or in the DEF")
    mapping = {}
    copied = []
    for cell in library.each_cell():
        if cell.name == name:
            target = layout.cell(name)
            target.clear()
        elif cell.name in kit_cells:
            mapping[cell.cell_index()] = layout.cell(cell.name).cell_index()
            continue
        elif layout.has_cell(cell.name):
            target = layout.create_cell(f"{name}_{cell.name}")
        else:
            target = layout.create_cell(cell.name)
        mapping[cell.cell_index()] = target.cell_index()
        copied.append((cell, target))
    for source, target in copied:
        copy_content(target, source, layer_mapping)
        for instance in source.each_inst():
            array = instance.cell_inst.dup()
            array.cell_index = mapping[instance.cell_index]
            target.insert(array)


def def_components(def_file, master):
    """Lower-left corner (um) and orientation of each placed instance of master."""
    with open(def_file) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    pattern = (r"^\s*-\s+(\S+)\s+" + re.escape(master) +
               r"\b[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    return [(name, int(x) / units, int(y) / units, orient)
            for name, x, y, orient in re.findall(pattern, text, re.MULTILINE)]


def place_blocks(layout, def_file, name):
    # The DEF reader takes the block's abstract as an empty foreign cell and
    # so places a mirrored copy one block width off. Each copy is placed
    # again from its DEF corner and orientation on the merged layout.
    cell = layout.cell(name)
    width = cell.dbbox().width()
    height = cell.dbbox().height()
    orientations = {
        "N": (db.DTrans.R0, 0.0, 0.0),
        "FN": (db.DTrans.M90, width, 0.0),
        "S": (db.DTrans.R180, width, height),
        "FS": (db.DTrans.M0, 0.0, height),
    }
    components = def_components(def_file, name)
    instances = [instance for instance in layout.top_cell().each_inst() if instance.cell.name == name]
    if len(components) != len(instances):
        sys.exit(f"{len(components)} {name} in the DEF, {len(instances)} in the layout")
    corners = {}
    for component, x, y, orient in components:
        if orient not in orientations:
            sys.exit(f"{component}: orientation {orient} is not handled")
        corners[(round(x, 3), round(y, 3))] = (component, orient)
    for instance in instances:
        displacement = instance.dcplx_trans.disp
        key = (round(displacement.x, 3), round(displacement.y, 3))
        if key not in corners:
            sys.exit(f"{name} at {key} matches no DEF component")
        component, orient = corners.pop(key)
        rotation, dx, dy = orientations[orient]
        instance.dcplx_trans = db.DCplxTrans(db.DTrans(rotation, db.DVector(key[0] + dx, key[1] + dy)))
        placed = instance.dbbox()
        if abs(placed.left - key[0]) > 1e-3 or abs(placed.bottom - key[1]) > 1e-3:
            sys.exit(f"{component} lands at {placed.left}, {placed.bottom}, not at {key}")
        print(f"{component} {orient} at {key[0]:.3f} {key[1]:.3f}")


def merge(layout, arguments):
    found = merge_kit_cells(layout, arguments.gds)
    for name, gds_file in arguments.block:
        merge_block(layout, name, gds_file, found)
        place_blocks(layout, arguments.def_file, name)
        found.add(name)

    # The black boxes have no layout of their own, so the LEF shapes that the
    # DEF reader gave them are removed.
    for cell in layout.each_cell():
        if cell.name in arguments.black_box and cell.name not in found:
            cell.clear()

    # Kit cells that only the blocks use came in with their layout.
    top = layout.top_cell()
    empty = []
    missing = []
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index() or not cell.is_empty():
            continue
        if cell.name in arguments.black_box:
            empty.append(cell.name)
        else:
            missing.append(cell.name)
    orphans = [cell.name for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]
    if orphans:
        sys.exit(f"cells outside the top cell: {' '.join(orphans)}")
    return found, sorted(empty), sorted(missing)


def draw_picture(layout_file, picture, width):
    # The metals alone, solid, so that the black boxes stand out empty.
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
    found, empty, missing = merge(layout, arguments)

    print(f"cells with a layout: {len(found)}")
    print(f"black boxes left empty: {' '.join(empty) if empty else 'none'}")
    if missing:
        print(f"cells without a layout: {' '.join(missing)}", file=sys.stderr)
        return 1

    # GDS records the time of writing in the library's and every cell's
    # header unless told not to, which made two writes of one layout differ
    # (run 44). Without it the file follows from its inputs alone.
    save = db.SaveLayoutOptions()
    save.format = "GDS2"
    save.gds2_write_timestamps = False
    layout.write(arguments.output, save)
    print(f"wrote {arguments.output}")

    for picture, width in arguments.picture:
        draw_picture(arguments.output, picture, int(width))
        print(f"wrote {picture}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
