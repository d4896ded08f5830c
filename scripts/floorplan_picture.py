#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# floorplan_picture.py
# Floorplan pictures drawn from the routed DEF
# ------------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from check_floorplan import SPARE_NAME, ReadError, read_used_spares

# ==============================================================================
# Styles
# ==============================================================================

# name: fill, frame, dither pattern (0 solid, 1 hollow, else hatched), frame
# width in pixels. Later entries are drawn over earlier ones.
FLOORPLAN_STYLE = {
    "spine_tint":    (0xf2e8f5, 0xf2e8f5, 0, 0),
    "channel":       (0xe2f2f8, 0xe2f2f8, 0, 0),
    "channel_hatch": (0x7fbfd6, 0x7fbfd6, 5, 0),
    "cells":         (0xd0d0d0, 0xd0d0d0, 0, 0),
    "spine":         (0x7b2d8b, 0x7b2d8b, 1, 2),
    "halo":          (0xf4a6a6, 0xd7191c, 0, 1),
    "pll":           (0xd7191c, 0x7f0000, 0, 1),
    "regfile":       (0xf39c34, 0x8c4a00, 0, 1),
    "trace":         (0x5fb35f, 0x1e6b1e, 0, 1),
    "macro_pins":    (0x303030, 0x303030, 0, 0),
    "partition":     (0x1f3b73, 0x1f3b73, 1, 2),
    "origin":        (0x1f3b73, 0x1f3b73, 0, 0),
    "pins":          (0x505050, 0x505050, 0, 0),
    "die":           (0x505050, 0x505050, 1, 1),
    "label_back":    (0xffffff, 0xffffff, 0, 0),
    "label":         (0x000000, 0x000000, 0, 0),
}

# The spare marks keep red, blue and green, so everything under them turns
# to grays and pale tints.
SPARE_STYLE = dict(FLOORPLAN_STYLE)
SPARE_STYLE.update({
    "spine_tint":    (0xffffff, 0xffffff, 0, 0),
    "channel":       (0xf4f4f4, 0xf4f4f4, 0, 0),
    "channel_hatch": (0xc8c8c8, 0xc8c8c8, 5, 0),
    "cells":         (0xe0e0e0, 0xe0e0e0, 0, 0),
    "spine":         (0x707070, 0x707070, 1, 1),
    "halo":          (0xd8d8d8, 0x707070, 0, 1),
    "pll":           (0xa0a0a0, 0x505050, 0, 1),
    "regfile":       (0xf4eedc, 0x303030, 0, 1),
    "trace":         (0xf4eedc, 0x303030, 0, 1),
    "macro_pins":    (0x505050, 0x505050, 0, 0),
    "partition":     (0x303030, 0x303030, 1, 1),
    "origin":        (0x303030, 0x303030, 0, 0),
    "spare_gate":    (0xff2020, 0xff2020, 0, 0),
    "spare_flop":    (0x2050ff, 0x2050ff, 0, 0),
    "spare_used":    (0x00b040, 0x00b040, 0, 0),
    "label_back":    (0xffffff, 0xffffff, 0, 0),
    "label":         (0x000000, 0x000000, 0, 0),
})

FLOORPLAN_LEGEND = [
    ("partition", "partition, origin"), ("spine", "spine"), ("channel", "channel"),
    ("regfile", "64x64 SRAM"), ("trace", "256x64 SRAM"), ("macro_pins", "macro pins"),
    ("pll", "PLL"), ("halo", "PLL halo"), ("cells", "cells"), ("pins", "ports"),
]
SPARE_LEGEND = [
    ("partition", "partition, origin"), ("spine", "spine"), ("channel", "channel"),
    ("regfile", "SRAM"), ("macro_pins", "macro pins"), ("pll", "PLL"), ("halo", "PLL halo"),
    ("cells", "cells"), ("pins", "ports"),
    ("spare_gate", "spare gate, tie"), ("spare_flop", "spare flop"), ("spare_used", "used spare"),
]
SWATCH_LAYERS = {"partition": ("partition", "origin"), "spine": ("spine_tint", "spine"),
                 "channel": ("channel", "channel_hatch")}
PLACEMENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270",
                   "FW": "MX R90", "FE": "MY R90"}

MACRO_KINDS = {"fakeregfile_64x64": "regfile", "fakeram_256x64": "trace", "deskew_pll": "pll"}
KIND_NAMES = {"partition": "partitions", "regfile": "64x64 SRAMs", "trace": "256x64 SRAMs", "pll": "PLL"}
NO_DRAW_CLASSES = ("SPACER", "WELLTAP")

# ==============================================================================
# LEF and DEF
# ==============================================================================

ORIENTS = {"N": db.DTrans.R0, "S": db.DTrans.R180, "W": db.DTrans.R90, "E": db.DTrans.R270,
           "FN": db.DTrans.M90, "FS": db.DTrans.M0, "FW": db.DTrans.M135, "FE": db.DTrans.M45}
NUMBER = r"(-?\d+(?:\.\d+)?)"
POINT = re.compile(r"\(\s*" + NUMBER + r"\s+" + NUMBER + r"\s*\)")
LOCATION = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*" + NUMBER + r"\s+" + NUMBER + r"\s*\)\s+(\w+)")


def read_lef(paths):
    """Size, class and pin side of every macro."""
    macros = {}
    for path in paths:
        name = pin = None
        supply = False
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": []}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    supply = False
                elif pin and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    supply = True
                elif pin and words[0] == "RECT" and not supply:
                    macros[name]["pins"].append(db.DBox(*map(float, words[1:5])))
                elif pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif words[0] == "OBS":
                    pin = None
                elif words[0] == "END" and words[1:2] == [name]:
                    name = None
    for macro in macros.values():
        macro["side"] = pin_side(macro["size"], macro.pop("pins"))
    return macros


def pin_side(size, pins):
    """Edge (west, east, south, north) that most signal pins touch, or None."""
    if not pins:
        return None
    width, height = size
    counts = {"west": 0, "east": 0, "south": 0, "north": 0}
    for pin in pins:
        gaps = {"west": pin.left, "east": width - pin.right, "south": pin.bottom, "north": height - pin.top}
        counts[min(gaps, key=gaps.get)] += 1
    return max(counts, key=counts.get)


def statements(path, sections):
    """Statements of the named DEF sections ahead of the nets, and the other lines there."""
    header = []
    found = {section: [] for section in sections}
    current = None
    text = ""
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in sections:
                    current = words[0]
                elif words[0] in ("SPECIALNETS", "NETS"):
                    break
                else:
                    header.append(line)
                continue
            if words[0] == "END" and words[1:2] == [current]:
                current = None
                continue
            text += line
            if ";" in line:
                found[current].append(text)
                text = ""
    return header, found


def read_def(path):
    header, found = statements(path, ("COMPONENTS", "PINS", "BLOCKAGES"))
    units = die = None
    for line in header:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [tuple(map(float, point)) for point in POINT.findall(line)]
    if units is None or not die or not found["COMPONENTS"]:
        raise ReadError(f"{path}: no units, die area or components")
    design = {"die": db.DBox(die[0][0] / units, die[0][1] / units, die[-1][0] / units, die[-1][1] / units),
              "components": [], "pins": [], "keep_outs": []}

    for text in found["COMPONENTS"]:
        words = text.split()
        location = LOCATION.search(text)
        if words[0] != "-" or not location:
            raise ReadError(f"{path}: component not placed: {' '.join(words[:3])}")
        design["components"].append((words[1], words[2], float(location.group(2)) / units,
                                     float(location.group(3)) / units, location.group(4)))

    for text in found["PINS"]:
        if "+ USE SIGNAL" not in text and "+ USE CLOCK" not in text:
            continue
        layer = re.search(r"\+\s+LAYER\s+\w+\s+" + POINT.pattern + r"\s+" + POINT.pattern, text)
        location = LOCATION.search(text)
        if not layer or not location:
            raise ReadError(f"{path}: pin without a shape or place: {text.split()[1]}")
        box = db.DBox(*(float(value) / units for value in layer.groups()))
        place = db.DTrans(ORIENTS[location.group(4)], db.DVector(float(location.group(2)) / units,
                                                                 float(location.group(3)) / units))
        design["pins"].append(place * box)

    for text in found["BLOCKAGES"]:
        if text.split()[1] == "PLACEMENT" and "PARTIAL" not in text:
            points = [tuple(float(value) / units for value in point) for point in POINT.findall(text)]
            design["keep_outs"].append(db.DBox(*points[0], *points[1]))
    return design


def read_footprint(path):
    """Spine, channels and partition slots of the top's floorplan."""
    with open(path) as stream:
        text = stream.read()
    spine = re.search(r"set footprint\(spine\)\s+\{([^}]*)\}", text)
    channels = re.search(r"set footprint\(channels\)\s+\{(.*?)\n\}", text, re.S)
    slots = re.search(r"set footprint\(partition_slots\)\s+\{(.*?)\n\}", text, re.S)
    if not spine or not channels or not slots:
        raise ReadError(f"{path}: no spine, channels or partition slots")
    return {"spine": db.DBox(*map(float, spine.group(1).split())),
            "channels": [db.DBox(*map(float, words[1:5]))
                         for words in (item.split() for item in re.findall(r"\{([^{}]*)\}", channels.group(1)))],
            "slots": [(float(words[0]), float(words[1]))
                      for words in (item.split() for item in re.findall(r"\{([^{}]*)\}", slots.group(1)))]}


def placement(size, x, y, orient):
    """Transformation of a macro placed at (x, y), the corner of its bounding box, in orient."""
    rotation = db.DTrans(ORIENTS[orient], db.DVector())
    corner = (rotation * db.DBox(0, 0, *size)).p1
    return db.DTrans(ORIENTS[orient], db.DVector(x - corner.x, y - corner.y))


# ==============================================================================
# Drawing
# ==============================================================================

class Picture:
    def __init__(self, style, legend, scale):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.style = style
        self.legend_entries = legend
        self.scale = scale
        self.layers = {name: self.layout.layer(number, 0) for number, name in enumerate(style, 1)}

    def pixels(self, count):
        return count / self.scale

    def box(self, cell, layer, box):
        cell.shapes(self.layers[layer]).insert(box)

    def polygon(self, cell, layer, points):
        cell.shapes(self.layers[layer]).insert(db.DPolygon(points))

    def macro(self, cell, kind, macro, trans):
        width, height = macro["size"]
        self.box(cell, kind, trans * db.DBox(0, 0, width, height))
        side = macro["side"]
        if side is None:
            return
        depth = max(0.08 * min(width, height), self.pixels(2.5))
        strips = {"west": db.DBox(0, 0, depth, height), "east": db.DBox(width - depth, 0, width, height),
                  "south": db.DBox(0, 0, width, depth), "north": db.DBox(0, height - depth, width, height)}
        self.box(cell, "macro_pins", trans * strips[side])

    def level(self, cell, design, macros, blocks, spares, used):
        """Cells, macros, keep-outs and pins of one DEF; blocks are cells of its hard partitions."""
        marks = self.pixels(7) / 2
        for name, master, x, y, orient in design["components"]:
            macro = macros.get(master)
            if macro is None:
                raise ReadError(f"no LEF for {master} of {name}")
            trans = placement(macro["size"], x, y, orient)
            if master in blocks:
                cell.insert(db.DCellInstArray(blocks[master].cell_index(), trans))
                self.outline(cell, macro, trans)
            elif master in MACRO_KINDS:
                self.macro(cell, MACRO_KINDS[master], macro, trans)
            elif macro["class"].startswith("BLOCK"):
                raise ReadError(f"no style for the block {master} of {name}")
            elif not any(word in macro["class"] for word in NO_DRAW_CLASSES):
                self.box(cell, "cells", trans * db.DBox(0, 0, *macro["size"]))
            if name in spares:
                centre = (trans * db.DBox(0, 0, *macro["size"])).center()
                kind = "spare_used" if name in used else "spare_flop" if master.startswith("SDF") else "spare_gate"
                self.box(cell, kind, db.DBox(centre.x - marks, centre.y - marks, centre.x + marks, centre.y + marks))
        for keep_out in design["keep_outs"]:
            self.box(cell, "halo", keep_out)

        # Ports as ticks into the die, a pixel wide at least, so that
        # oversampling does not fade them out.
        depth = self.pixels(4)
        half = self.pixels(0.5)
        die = design["die"]
        for pin in design["pins"]:
            centre = pin.center()
            gaps = {"west": centre.x - die.left, "east": die.right - centre.x,
                    "south": centre.y - die.bottom, "north": die.top - centre.y}
            side = min(gaps, key=gaps.get)
            if side in ("west", "east"):
                x = die.left if side == "west" else die.right - depth
                low, high = min(pin.bottom, centre.y - half), max(pin.top, centre.y + half)
                self.box(cell, "pins", db.DBox(x, low, x + depth, high))
            else:
                y = die.bottom if side == "south" else die.top - depth
                low, high = min(pin.left, centre.x - half), max(pin.right, centre.x + half)
                self.box(cell, "pins", db.DBox(low, y, high, y + depth))

    def outline(self, cell, macro, trans):
        """A partition's outline, with a triangle in the corner of its own origin."""
        width, height = macro["size"]
        self.box(cell, "partition", trans * db.DBox(0, 0, width, height))
        leg = min(width, height) * 0.14
        self.polygon(cell, "origin", [trans * db.DPoint(*point) for point in ((0, 0), (leg, 0), (0, leg))])

    def label(self, cell, text, x, y, size, back=True, left=False):
        """Text centred on (x, y), or starting at x when left is set."""
        generator = db.TextGenerator.default_generator()
        region = generator.text(text, self.layout.dbu, size / generator.dheight())
        bounds = region.bbox()
        start = bounds.left if left else bounds.center().x
        shift = db.Vector(round(x / self.layout.dbu) - start, round(y / self.layout.dbu) - bounds.center().y)
        region.move(shift)
        if back:
            pad = round(size * 0.25 / self.layout.dbu)
            cell.shapes(self.layers["label_back"]).insert(region.bbox().enlarged(pad, pad))
        cell.shapes(self.layers["label"]).insert(region)

    def label_used(self, cell, design, used, size, window):
        """One label a group beside its used spares, on the side toward the middle of the window."""
        places = {}
        for name, master, x, y, orient in design["components"]:
            if name in used:
                group, kind, number = SPARE_NAME.match(name).groups()
                places.setdefault(f"spare_g{group}", []).append((x, y, f"{kind}{number}"))
        generator = db.TextGenerator.default_generator()
        for group, members in sorted(places.items()):
            xs = [x for x, _, _ in members]
            short = [text for _, _, text in members]
            lines = [group] + [" ".join(short[start:start + 3]) for start in range(0, len(short), 3)]
            width = max(generator.text(line, self.layout.dbu, size / generator.dheight()).bbox().width()
                        for line in lines) * self.layout.dbu
            if (min(xs) + max(xs)) / 2 < window.center().x:
                x = max(xs) + 2 * size
            else:
                x = min(xs) - 2 * size - width
            y = max(y for _, y, _ in members) + size
            for number, line in enumerate(lines):
                self.label(cell, line, x, y - 1.4 * size * number, size, left=True)

    def layer_used(self, layer):
        return not self.layout.top_cell().begin_shapes_rec(self.layers[layer]).at_end()

    def legend(self, cell, box, size):
        """Swatches and names of the drawn layers in rows under box; returns the box grown to hold them."""
        generator = db.TextGenerator.default_generator()
        entries = [(layer, text) for layer, text in self.legend_entries if self.layer_used(layer)]
        gap = size * 0.8
        row = size * 1.8
        x = box.left + gap
        y = box.bottom - row
        for layer, text in entries:
            region = generator.text(text, self.layout.dbu, size / generator.dheight())
            width = size + gap * 0.6 + region.bbox().width() * self.layout.dbu
            if x + width > box.right - gap and x > box.left + gap:
                x = box.left + gap
                y -= row
            swatch = db.DBox(x, y, x + size, y + size)
            for part in SWATCH_LAYERS.get(layer, (layer,)):
                if part == "origin":
                    self.polygon(cell, part, [swatch.p1, db.DPoint(x + size * 0.6, y), db.DPoint(x, y + size * 0.6)])
                else:
                    self.box(cell, part, swatch)
            if layer == "regfile":
                self.box(cell, "macro_pins", db.DBox(x + size * 0.75, y, x + size, y + size))
            self.label(cell, text, x + size + gap * 0.6, y + size / 2, size, back=False, left=True)
            x += width + gap * 2
        return db.DBox(box.left, y - row + size, box.right, box.top)

    def save(self, path, box, width):
        height = round(width * box.height() / box.width())
        box = db.DBox(box.left, box.top - height / self.scale, box.right, box.top)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.set_config("min-inst-label-size", "100000")
        index = view.create_layout(False)
        view.cellview(index).layout().assign(self.layout)
        view.cellview(index).cell = view.cellview(index).layout().top_cell()
        view.clear_layers()
        for number, (name, (fill, frame, dither, line)) in enumerate(self.style.items(), 1):
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = dither
            node.width = line
            node.visible = True
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.save_image_with_options(path, width, height, 0, 3, 0, box, False)
        return width, height


# ==============================================================================
# Main
# ==============================================================================

def check_spares(design, used):
    """Spare instances of a design, with the used ones among its gates and flops."""
    spares = {name: master for name, master, _, _, _ in design["components"] if SPARE_NAME.match(name)}
    if not spares:
        raise ReadError("no spare cells")
    takeable = {name for name in spares if SPARE_NAME.match(name).group(2) != "tie"}
    strangers = sorted(used - takeable)
    if strangers:
        raise ReadError(f"listed as used, not a spare gate or flop: {' '.join(strangers)}")
    return spares


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the level drawn")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("MACRO", "DEF"),
                        help="routed DEF of a hard partition placed in --def")
    parser.add_argument("--footprint", help="the top's footprint.tcl, for the spine and the channels")
    parser.add_argument("--picture", required=True)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--window", nargs=4, type=float, metavar=("X1", "Y1", "X2", "Y2"),
                        help="draw this area (um) rather than the die")
    parser.add_argument("--spares", action="store_true", help="mark the spare cells over a gray floorplan")
    parser.add_argument("--used-spares", metavar="FILE",
                        help="spares that a metal-only ECO has taken, marked green and labelled; --def is the ECO's")
    parser.add_argument("--labels", action="store_true", help="name the partitions and the spine")
    parser.add_argument("--legend", type=float, metavar="PIXELS", help="add a legend with text of this height")
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        design = read_def(args.def_path)
        blocks = {}
        for master, path in args.block:
            blocks[master] = read_def(path)
            die = blocks[master]["die"]
            size = (die.width(), die.height())
            if die.p1 != db.DPoint(0, 0) or (master in macros and macros[master]["size"] != size):
                raise ReadError(f"{path}: the die {die} differs from the LEF of {master}")
            macros[master] = {"size": size, "class": "BLOCK", "side": None}
        footprint = read_footprint(args.footprint) if args.footprint else None
        used = set(read_used_spares(args.used_spares)) if args.used_spares else set()
        spares = check_spares(design, used) if args.spares else {}
    except (OSError, ReadError) as error:
        print(f"FAIL  {error}")
        return 1

    partitions = sorted((item for item in design["components"] if item[1] in blocks), key=lambda item: item[2])
    if footprint:
        slots = sorted((round(x, 3), round(y, 3)) for x, y in footprint["slots"])
        if slots != sorted((round(x, 3), round(y, 3)) for _, _, x, y, _ in partitions):
            print(f"FAIL  the partition slots of {args.footprint} differ from the partitions of {args.def_path}")
            return 1

    # A margin of four pixels keeps the die's outline inside the picture.
    if args.window:
        box = db.DBox(*args.window)
    else:
        margin = 4 * design["die"].width() / (args.width - 8)
        box = design["die"].enlarged(margin, margin)
    if args.spares:
        picture = Picture(SPARE_STYLE, SPARE_LEGEND, args.width / box.width())
    else:
        picture = Picture(FLOORPLAN_STYLE, FLOORPLAN_LEGEND, args.width / box.width())

    # Levels
    top = picture.layout.create_cell("picture")
    block_cells = {}
    try:
        for master, block in blocks.items():
            block_cells[master] = picture.layout.create_cell(master)
            picture.level(block_cells[master], block, macros, {}, {}, set())
        picture.level(top, design, macros, block_cells, spares, used)
    except ReadError as error:
        print(f"FAIL  {error}")
        return 1
    picture.box(top, "die", design["die"])
    if footprint:
        picture.box(top, "spine", footprint["spine"])
        picture.box(top, "spine_tint", footprint["spine"])
        for channel in footprint["channels"]:
            picture.box(top, "channel", channel)
            picture.box(top, "channel_hatch", channel)

    # Labels and legend
    size = picture.pixels(args.legend or 11)
    if args.labels:
        for name, master, x, y, orient in partitions:
            outline = placement(macros[master]["size"], x, y, orient) * db.DBox(0, 0, *macros[master]["size"])
            picture.label(top, f"{name} {PLACEMENT_NAMES[orient]}", outline.center().x, outline.center().y, size)
        if footprint:
            picture.label(top, "spine", footprint["spine"].center().x, footprint["spine"].center().y, size)
    if used:
        picture.label_used(top, design, used, size, box)
    if args.legend:
        box = picture.legend(top, box, size)
    width, height = picture.save(args.picture, box, args.width)

    found = {}
    for _, master, _, _, _ in design["components"]:
        for kind in ["partition"] if master in blocks else [MACRO_KINDS.get(master)]:
            found[kind] = found.get(kind, 0) + 1
        for inner in blocks.get(master, {}).get("components", []):
            found[MACRO_KINDS.get(inner[1])] = found.get(MACRO_KINDS.get(inner[1]), 0) + 1
    found.pop(None, None)
    text = ", ".join(f"{count} {KIND_NAMES[kind]}" for kind, count in sorted(found.items()))
    if spares:
        flops = sum(1 for name, master in spares.items() if master.startswith("SDF") and name not in used)
        text += (f", {len(spares) - flops - len(used)} spare gates and tie cells (red),"
                 f" {flops} spare flops (blue), {len(used)} used spares (green)")
    print(f"drew {args.picture}, {width} x {height} px: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
