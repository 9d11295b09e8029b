"""Clock tree picture"""

import argparse
import colorsys
import math
import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

# Tree level colours: an ordered run of hues, dark enough to read on white. Up to as many levels
# as anchors take the first anchors, one each; more levels take colours spread between them all.
CLOCK_ANCHORS = ["#1f4fd0", "#0a9fc0", "#1f9a3a", "#b89400", "#f07800", "#d01830", "#7a4010"]
# The divided clock's branch: purples to magentas
DIVIDED_ANCHORS = ["#d070e0", "#9a40d8", "#5a1a9a", "#a0107a", "#e01090"]

# Nets that end at sinks only are many: they take a lighter tint of their level's colour
LEAF_TINT = 0.4

BACKGROUND = "#ffffff"
CELL_FILL = "#dcdcdc"
SRAM_FILL = "#d6e2ee"
SRAM_FRAME = "#8aa0b8"
PARTITION_FILL = "#ebebe0"
PARTITION_FRAME = "#9a9a80"
DIE_FRAME = "#808080"
BLOCK_LABEL = "#7a8494"
TEXT = "#101010"
DARK = "#101010"


def hex_rgb(text):
    text = text.lstrip("#")
    return tuple(int(text[i:i + 2], 16) / 255 for i in (0, 2, 4))


def rgb_int(rgb):
    return (round(rgb[0] * 255) << 16) | (round(rgb[1] * 255) << 8) | round(rgb[2] * 255)


def tint(colour, share):
    """colour mixed with white, share being white's part"""
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [round(channel + (255 - channel) * share) for channel in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def color_int(text):
    return rgb_int(hex_rgb(text))


def palette(anchors, count):
    """count colours spread along the anchors, interpolated in HLS space"""
    if count <= 0:
        return []
    if count == 1:
        return [color_int(anchors[0])]
    if count <= len(anchors):
        return [color_int(anchor) for anchor in anchors[:count]]
    colours = []
    for index in range(count):
        position = index * (len(anchors) - 1) / (count - 1)
        low = min(int(position), len(anchors) - 2)
        fraction = position - low
        a = colorsys.rgb_to_hls(*hex_rgb(anchors[low]))
        b = colorsys.rgb_to_hls(*hex_rgb(anchors[low + 1]))
        hue_step = b[0] - a[0]
        if hue_step > 0.5:
            hue_step -= 1
        elif hue_step < -0.5:
            hue_step += 1
        hls = ((a[0] + fraction * hue_step) % 1, a[1] + fraction * (b[1] - a[1]), a[2] + fraction * (b[2] - a[2]))
        colours.append(rgb_int(colorsys.hls_to_rgb(*hls)))
    return colours


class Tree:
    """The geometry file: one record a line, fields split by white space, Tcl list quoting for names"""

    def __init__(self, path):
        self.level = self.db = None
        self.clock = "clk"
        self.divided = "clk_reg"
        self.die = None
        self.port = None
        self.blocks = []      # (kind, name, master, box)
        self.cells = []       # box
        self.tree = []        # dict
        self.nets = []        # (level, branch, leaf, x0, y0, x1, y1)
        self.sinks = []       # (level, branch, kind, x, y, name)
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = tcl_list(line)
                if not fields:
                    continue
                record = fields[0]
                try:
                    self.read(record, fields[1:])
                except (ValueError, IndexError) as error:
                    raise SystemExit(f"clock_tree_picture: {path} line {number}: {error}: {line.strip()[:80]}")
        if self.die is None:
            raise SystemExit(f"clock_tree_picture: {path} has no die record")
        if not self.tree:
            raise SystemExit(f"clock_tree_picture: {path} has no tree cells")
        if not self.sinks:
            raise SystemExit(f"clock_tree_picture: {path} has no sinks")

    def read(self, record, fields):
        if record == "level":
            self.level = fields[0]
        elif record == "db":
            self.db = fields[0]
        elif record == "clocks":
            self.clock, self.divided = fields[0], fields[1]
        elif record == "die":
            self.die = db.DBox(*map(float, fields[0:4]))
        elif record == "port":
            self.port = (fields[0], float(fields[1]), float(fields[2]))
        elif record == "block":
            self.blocks.append((fields[0], fields[1], fields[2], db.DBox(*map(float, fields[3:7]))))
        elif record == "cell":
            self.cells.append(db.DBox(*map(float, fields[0:4])))
        elif record == "tree":
            self.tree.append({"level": int(fields[0]), "branch": fields[1], "kind": fields[2], "name": fields[3],
                              "master": fields[4], "x": float(fields[5]), "y": float(fields[6]),
                              "box": db.DBox(*map(float, fields[7:11]))})
        elif record == "net":
            self.nets.append((int(fields[0]), fields[1], fields[2] == "1", *map(float, fields[3:7])))
        elif record == "sink":
            self.sinks.append((int(fields[0]), fields[1], fields[2], float(fields[3]), float(fields[4]), fields[5]))
        else:
            raise ValueError(f"unknown record {record}")


def tcl_list(line):
    """Split a line written by Tcl's puts of a list: words, {braced words} and backslash escapes"""
    words = []
    index = 0
    line = line.rstrip("\n")
    while index < len(line):
        if line[index].isspace():
            index += 1
            continue
        if line[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while index < len(line) and depth:
                if line[index] == "{":
                    depth += 1
                elif line[index] == "}":
                    depth -= 1
                index += 1
            words.append(line[start:index - 1])
        else:
            word = []
            while index < len(line) and not line[index].isspace():
                if line[index] == "\\" and index + 1 < len(line):
                    index += 1
                word.append(line[index])
                index += 1
            words.append("".join(word))
    return words


class Canvas:
    """A KLayout view with one layer a style, drawn in the order of their depth"""

    def __init__(self):
        self.view = lay.LayoutView()
        for key, value in {"background-color": BACKGROUND, "grid-visible": "false", "text-font": "2",
                           "apply-text-trans": "true", "default-text-size": "1", "text-visible": "true",
                           "cell-box-visible": "false", "bitmap-oversampling": "1"}.items():
            self.view.set_config(key, value)
        index = self.view.create_layout(False)
        self.cellview = self.view.cellview(index)
        self.layout = self.cellview.layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("CLOCK_TREE")
        self.cellview.cell = self.top
        self.styles = {}

    def layer(self, depth, fill, frame=None, width=1, solid=True):
        """The layer of a style; later depths draw over earlier ones"""
        key = (depth, fill, frame, width, solid)
        if key not in self.styles:
            number = len(self.styles) + 1
            self.styles[key] = (number, self.layout.layer(number, 0))
        return self.top.shapes(self.styles[key][1])

    def finish(self):
        for key, (number, _) in sorted(self.styles.items(), key=lambda item: (item[0][0], item[1][0])):
            depth, fill, frame, width, solid = key
            properties = lay.LayerPropertiesNode()
            properties.source = f"{number}/0@1"
            properties.fill_color = fill if fill is not None else 0
            properties.frame_color = frame if frame is not None else (fill if fill is not None else 0)
            properties.dither_pattern = 0 if solid and fill is not None else 1
            properties.width = width
            self.view.insert_layer(self.view.end_layers(), properties)
        self.view.max_hier()

    def text_layer(self, depth, colour):
        """A layer for texts: a frame width of 0 keeps KLayout from marking each text's origin"""
        return self.layer(depth, None, colour, 0, False)

    def save(self, path, width, height, box):
        self.view.save_image_with_options(path, width, height, 0, 2, 0, box, False)


def regular(x, y, radius, sides, rotation=0.0):
    return db.DPolygon([db.DPoint(x + radius * math.cos(rotation + 2 * math.pi * k / sides),
                                  y + radius * math.sin(rotation + 2 * math.pi * k / sides)) for k in range(sides)])


def ring(x, y, outer, inner, sides=32):
    region = db.Region(regular(x, y, outer, sides).to_itype(0.001)) - db.Region(regular(x, y, inner, sides).to_itype(0.001))
    return region


def square_ring(x, y, outer, inner):
    return db.Region(db.Box(db.DBox(x - outer, y - outer, x + outer, y + outer).to_itype(0.001))) - \
        db.Region(db.Box(db.DBox(x - inner, y - inner, x + inner, y + inner).to_itype(0.001)))


def plural(count, word):
    if count == 1:
        return f"1 {word}"
    if word.endswith("y"):
        return f"{count} {word[:-1]}ies"
    return f"{count} {word}s"


# Text sizes in pixels, and the width of a character of KLayout's stroke font against its size
TITLE_SIZE = 21
SUMMARY_SIZE = 15
HEADER_SIZE = 15
ENTRY_SIZE = 14
CHAR_WIDTH = 0.78
SWATCH_WIDTH = 50
ROW = 24


def text_width(text, size):
    return len(text) * CHAR_WIDTH * size


def draw(tree, path, width):
    canvas = Canvas()
    die = tree.die
    legend_below = die.width() / die.height() > 2.5

    # Levels of each branch, and their colours
    clock_levels = sorted({cell["level"] for cell in tree.tree if cell["branch"] == tree.clock})
    divided_levels = sorted({cell["level"] for cell in tree.tree if cell["branch"] != tree.clock})
    colours = {}
    for level, colour in zip(clock_levels, palette(CLOCK_ANCHORS, len(clock_levels))):
        colours[(tree.clock, level)] = colour
    for level, colour in zip(divided_levels, palette(DIVIDED_ANCHORS, len(divided_levels))):
        colours[(tree.divided, level)] = colour
    port_colour = color_int(DARK)

    def colour_of(branch, level):
        return colours.get((branch, level), port_colour)

    # Counts for the title and the legend
    cells_by_kind = Counter(cell["kind"] for cell in tree.tree)
    sinks_by_kind = Counter(kind for _, _, kind, _, _, _ in tree.sinks)
    block_kinds = {kind for kind, *_ in tree.blocks}
    by_level = defaultdict(Counter)
    for cell in tree.tree:
        by_level[(cell["branch"], cell["level"])][cell["kind"]] += 1
    deepest = max(cell["level"] for cell in tree.tree)

    def level_text(branch, level):
        kinds = by_level[(branch, level)]
        words = [plural(kinds[kind], word) for kind, word in
                 (("buffer", "buffer"), ("inverter", "inverter"), ("gate", "clock gate"), ("divider", "divider gate"))
                 if kinds[kind]]
        return f"level {level}: {', '.join(words)}"

    entries = [("header", f"{tree.clock} tree: level = cells from the {tree.clock} port")]
    entries += [(("level", tree.clock, level), level_text(tree.clock, level)) for level in clock_levels]
    if divided_levels:
        entries.append(("header", f"{tree.divided} branch, from the divider on"))
        entries += [(("level", tree.divided, level), level_text(tree.divided, level)) for level in divided_levels]
    entries.append(("header", "markers"))
    entries.append(("gate", f"clock gate (ICG*): {cells_by_kind['gate']}"))
    if cells_by_kind["divider"]:
        entries.append(("divider", f"divider gate: {cells_by_kind['divider']}"))
    if "sram" in block_kinds or sinks_by_kind["sram"]:
        entries.append(("sram", f"SRAM clk pin: {sinks_by_kind['sram']}"))
    if "partition" in block_kinds or sinks_by_kind["partition"]:
        entries.append(("partition", f"slice clk pin: {sinks_by_kind['partition']}"))
    entries.append(("port", f"{tree.clock} port"))
    entries.append(("trunk", "net to tree cells, driver pin to load pins"))
    entries.append(("leaf", "net to sink pins only, lighter"))
    entries.append(("cells", "placed cells"))
    if "sram" in block_kinds:
        entries.append(("sram_block", "SRAM macro"))
    if "partition" in block_kinds:
        entries.append(("partition_block", "slice (ack_slice)"))

    def entry_width(entry):
        swatch, text = entry
        if swatch == "header":
            return text_width(text, HEADER_SIZE)
        return SWATCH_WIDTH + text_width(text, ENTRY_SIZE)

    # Pixel plan: margins, a title strip above the die, and the legend beside or below it
    margin = 24
    gap = 36
    title_height = 80
    if legend_below:
        usable = width - 2 * margin
        for rows in range(max(8, math.ceil(len(entries) / 4)), len(entries) + 1):
            columns = split_columns(entries, rows)
            widths = [max(entry_width(entry) for entry in column) + gap for column in columns]
            if len(columns) <= 4 and sum(widths) - gap <= usable:
                break
        legend_width = 0
        legend_height = rows * ROW + 16
    else:
        rows = len(entries)
        columns = [entries]
        widths = [max(entry_width(entry) for entry in entries)]
        legend_width = widths[0] + gap
        legend_height = rows * ROW
    px = die.width() / (width - 2 * margin - legend_width)      # microns a pixel

    # Layout, faintly
    cells = canvas.layer(10, color_int(CELL_FILL))
    for box in tree.cells:
        cells.insert(box)
    for kind, name, master, box in tree.blocks:
        fill, frame = (SRAM_FILL, SRAM_FRAME) if kind == "sram" else (PARTITION_FILL, PARTITION_FRAME)
        canvas.layer(12, color_int(fill), color_int(frame), 1).insert(box)
        label = name if kind == "partition" else master
        size = (24 if kind == "partition" else 13) * px
        upright = box.height() > 1.5 * box.width() and text_width(label, size) > box.width()
        text = db.DText(label, db.DTrans(db.DTrans.R90 if upright else db.DTrans.R0,
                                         db.DVector(box.center().x, box.center().y)), size, -1)
        text.halign = db.HAlign.HAlignCenter
        text.valign = db.VAlign.VAlignCenter
        canvas.text_layer(14, color_int(BLOCK_LABEL)).insert(text)
    canvas.layer(13, None, color_int(DIE_FRAME), 1, False).insert(die)

    # Nets: thin ones that end at sinks only, below the trunk; deeper levels under shallower
    for level, branch, leaf, x0, y0, x1, y1 in tree.nets:
        depth = (20 if leaf else 40) + (deepest - level) * 0.01
        colour = tint(colour_of(branch, level), LEAF_TINT) if leaf else colour_of(branch, level)
        shapes = canvas.layer(depth, colour, colour, 1 if leaf else 2, False)
        shapes.insert(db.DEdge(x0, y0, x1, y1))

    # Tree cells, with markers of their own for gates and dividers
    for cell in tree.tree:
        colour = colour_of(cell["branch"], cell["level"])
        order = (deepest - cell["level"]) * 0.01
        x, y = cell["box"].center().x, cell["box"].center().y
        if cell["kind"] == "gate":
            canvas.layer(70 + order, colour, color_int(DARK), 2).insert(regular(x, y, 8.5 * px, 4))
        elif cell["kind"] == "divider":
            canvas.layer(72, colour, color_int(DARK), 2).insert(regular(x, y, 10 * px, 6, math.pi / 6))
        else:
            canvas.layer(60 + order, colour, color_int(DARK), 1).insert(
                db.DBox(x - 4.5 * px, y - 4.5 * px, x + 4.5 * px, y + 4.5 * px))

    # Block clock pins, filled with the colour of the level that drives them
    for level, branch, kind, x, y, name in tree.sinks:
        if kind == "sram":
            canvas.layer(80, color_int(DARK)).insert(ring(x, y, 12 * px, 8.5 * px))
            canvas.layer(79, colour_of(branch, level)).insert(regular(x, y, 8.5 * px, 32))
        elif kind == "partition":
            canvas.layer(80, color_int(DARK)).insert(square_ring(x, y, 13 * px, 9 * px))
            canvas.layer(79, colour_of(branch, level)).insert(db.DBox(x - 9 * px, y - 9 * px, x + 9 * px, y + 9 * px))

    # The clock port: a triangle pointing into the die, named beside it outside the die
    texts = canvas.text_layer(90, color_int(TEXT))
    if tree.port:
        name, x, y = tree.port
        canvas.layer(82, port_colour, color_int(DARK), 1).insert(port_marker(die, x, y, 12 * px))
        inside = 1 if y < die.center().y else -1
        insert_text(texts, name, x + 10 * px, y - inside * 12 * px, 16 * px, px)

    # Scale bar under the die's right end
    bar = nice_length(120 * px)
    bar_y = die.bottom - 14 * px
    bars = canvas.layer(85, color_int(DARK), color_int(DARK), 2, False)
    bars.insert(db.DEdge(die.right - bar, bar_y, die.right, bar_y))
    for end in (die.right - bar, die.right):
        bars.insert(db.DEdge(end, bar_y - 4 * px, end, bar_y + 4 * px))
    insert_text(texts, f"{bar:g} um", die.right - bar - 8 * px, bar_y, ENTRY_SIZE * px, px,
                halign=db.HAlign.HAlignRight)

    # Title above the die
    top = die.top + title_height * px
    insert_text(texts, f"{tree.level} clock tree, drawn from {tree.db}", die.left, top - 20 * px,
                TITLE_SIZE * px, px, bold=True)
    kinds = [plural(cells_by_kind[kind], word) for kind, word in
             (("buffer", "buffer"), ("inverter", "inverter"), ("gate", "clock gate"), ("divider", "divider gate"))
             if cells_by_kind[kind] or kind == "gate"]
    sinks = [plural(sinks_by_kind["register"], "register clock pin")]
    if "sram" in block_kinds or sinks_by_kind["sram"]:
        sinks.append(plural(sinks_by_kind["sram"], "SRAM clk pin"))
    if "partition" in block_kinds or sinks_by_kind["partition"]:
        sinks.append(plural(sinks_by_kind["partition"], "slice clk pin"))
    insert_text(texts, f"{len(tree.tree)} tree cells in {deepest} levels: {', '.join(kinds)}; "
                f"sinks: {', '.join(sinks)}", die.left, top - 56 * px, SUMMARY_SIZE * px, px)

    # Legend
    if legend_below:
        legend_left = die.left
        legend_top = die.bottom - 34 * px
        bottom = legend_top - (legend_height + margin) * px
        right = die.right + margin * px
    else:
        legend_left = die.right + gap * px
        legend_top = die.top
        bottom = min(die.bottom - 34 * px, legend_top - (legend_height + margin) * px)
        right = legend_left + (widths[0] + margin) * px
    x = legend_left
    for column, column_width in zip(columns, widths):
        for line, (swatch, text) in enumerate(column):
            y = legend_top - (line + 0.5) * ROW * px
            if swatch == "header":
                insert_text(texts, text, x, y, HEADER_SIZE * px, px, bold=True)
            else:
                legend_swatch(canvas, swatch, x, y, px, colour_of, port_colour,
                              colour_of(tree.divided, divided_levels[0]) if divided_levels else port_colour)
                insert_text(texts, text, x + SWATCH_WIDTH * px, y, ENTRY_SIZE * px, px)
        x += column_width * px

    canvas.finish()
    box = db.DBox(die.left - margin * px, bottom, right, top)
    height = round(box.height() / px)
    canvas.save(path, width, height, box)
    return width, height


def split_columns(entries, rows):
    """Columns of at most rows entries, none ending on a header"""
    columns = [[]]
    for entry in entries:
        if len(columns[-1]) >= rows or (entry[0] == "header" and len(columns[-1]) == rows - 1):
            columns.append([])
        columns[-1].append(entry)
    return columns


def nice_length(length):
    """The largest of 1, 2 and 5 times a power of ten that is no longer than length"""
    power = 10 ** math.floor(math.log10(length))
    return max(step * power for step in (1, 2, 5) if step * power <= length)


def insert_text(shapes, text, x, y, size, px, bold=False, halign=None):
    # KLayout's stroke font is thin: draw it twice, shifted by half a pixel, or four times for bold
    offsets = [(0, 0), (0.55, 0), (0, 0.55), (0.55, 0.55)] if bold else [(0, 0), (0.45, 0)]
    for dx, dy in offsets:
        item = db.DText(text, db.DTrans(db.DVector(x + dx * px, y + dy * px)), size, -1)
        item.valign = db.VAlign.VAlignCenter
        if halign is not None:
            item.halign = halign
        shapes.insert(item)


def port_marker(die, x, y, size):
    """A triangle at the port, pointing into the die from the nearest edge"""
    distances = {"bottom": y - die.bottom, "top": die.top - y, "left": x - die.left, "right": die.right - x}
    edge = min(distances, key=distances.get)
    direction = {"bottom": (0, 1), "top": (0, -1), "left": (1, 0), "right": (-1, 0)}[edge]
    dx, dy = direction
    tip = db.DPoint(x + dx * size, y + dy * size)
    base_a = db.DPoint(x - dx * size * 0.6 - dy * size * 0.8, y - dy * size * 0.6 - dx * size * 0.8)
    base_b = db.DPoint(x - dx * size * 0.6 + dy * size * 0.8, y - dy * size * 0.6 + dx * size * 0.8)
    return db.DPolygon([tip, base_a, base_b])


def legend_swatch(canvas, swatch, x, y, px, colour_of, port_colour, divider_colour):
    dark = color_int(DARK)
    left, right = x + 2 * px, x + 42 * px
    middle = (left + right) / 2
    if isinstance(swatch, tuple):
        _, branch, level = swatch
        colour = colour_of(branch, level)
        canvas.layer(95, colour, colour, 3, False).insert(db.DEdge(left, y, right, y))
        canvas.layer(96, colour, dark, 1).insert(db.DBox(middle - 5 * px, y - 5 * px, middle + 5 * px, y + 5 * px))
    elif swatch == "gate":
        canvas.layer(96, color_int("#ffffff"), dark, 2).insert(regular(middle, y, 9 * px, 4))
    elif swatch == "divider":
        canvas.layer(96, divider_colour, dark, 2).insert(
            regular(middle, y, 10 * px, 6, math.pi / 6))
    elif swatch == "sram":
        canvas.layer(96, dark).insert(ring(middle, y, 11 * px, 7.5 * px))
    elif swatch == "partition":
        canvas.layer(96, dark).insert(square_ring(middle, y, 11 * px, 7.5 * px))
    elif swatch == "port":
        canvas.layer(96, port_colour, dark, 1).insert(db.DPolygon([
            db.DPoint(middle, y + 10 * px), db.DPoint(middle - 8 * px, y - 6 * px), db.DPoint(middle + 8 * px, y - 6 * px)]))
    elif swatch == "trunk":
        canvas.layer(95, dark, dark, 2, False).insert(db.DEdge(left, y, right, y))
    elif swatch == "leaf":
        for k in range(4):
            canvas.layer(95, tint(dark, LEAF_TINT), tint(dark, LEAF_TINT), 1, False).insert(db.DEdge(left, y, right, y - (k - 1.5) * 4 * px))
    elif swatch == "cells":
        for k in range(5):
            canvas.layer(95, color_int(CELL_FILL)).insert(
                db.DBox(left + k * 8 * px, y - 6 * px, left + k * 8 * px + 6 * px, y + 6 * px))
    elif swatch == "sram_block":
        canvas.layer(95, color_int(SRAM_FILL), color_int(SRAM_FRAME), 1).insert(db.DBox(left, y - 8 * px, right, y + 8 * px))
    elif swatch == "partition_block":
        canvas.layer(95, color_int(PARTITION_FILL), color_int(PARTITION_FRAME), 1).insert(
            db.DBox(left, y - 8 * px, right, y + 8 * px))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tree", help="geometry written by flow/lib/clock_tree_picture.tcl")
    parser.add_argument("image", help="PNG to write")
    parser.add_argument("--width", type=int, default=1600, help="image width in pixels")
    args = parser.parse_args()
    tree = Tree(args.tree)
    width, height = draw(tree, args.image, args.width)
    print(f"clock_tree_picture: wrote {args.image}, {width} x {height} pixels")


if __name__ == "__main__":
    sys.exit(main())
