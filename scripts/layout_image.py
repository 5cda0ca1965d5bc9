#!/usr/bin/env python3
"""Draws a placed or routed DEF as a PNG with macros, cell density, clock trunks and straps.

Usage: $PYTHON_EXE scripts/layout_image.py DESIGN.def OUT.png LEF...
"""

import math
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy

IMAGE_WIDTH = 900
LEGEND_HEIGHT = 58
TEXT_HEIGHT = 11
DENSITY_STEPS = 6
CLOCK_WIDTH = 1.3
CLOCK_LAYERS = ("M5", "M6", "M7")
STRAP_LAYERS = ("M8", "M9")
POWER_NETS = ("VDD", "VSS")
CLOCK_CELLS = re.compile(r"(BUF|INV|HB|CKINV|CKBUF|ICG)")
PHYSICAL_CELLS = re.compile(r"(FILLER|TAPCELL|DECAP)")

BACKGROUND = "#ffffff"
DIE_EDGE = "#7a7a7a"
SPARSE_CELLS = "#eef2f7"
DENSE_CELLS = "#6f8db5"
MACRO_FILL = "#f7eedd"
MACRO_EDGE = "#8b5a2b"
MACRO_TEXT = "#5a3a1a"
STRAP_COLOR = "#4d4d4d"
STRAP_OPACITY = 0.35
LEGEND_TEXT = "#202020"
TREE_COLORS = {"clk": "#d7191c", "mem_clk": "#7b2cbf", "cfg_clk": "#1a9850"}
OTHER_TREE_COLOR = "#e66101"

MACRO_ROLES = [
    (r"u_byte_buffer", "byte buffer"),
    (r"u_context_table", "context table"),
    (r"u_bank(\d+)\.u_way(\d+)", "bank {0} way {1}"),
    (r"u_bank(\d+)\.u_tag", "bank {0} tag"),
]


def read_lefs(lef_files):
    """Returns master sizes, block masters, site sizes and pin directions in microns."""
    sizes, blocks, sites, directions = {}, set(), {}, {}
    for lef_file in lef_files:
        macro = site = pin = None
        with open(lef_file) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro, site, pin = words[1], None, None
                elif words[0] == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif words[0] == "END" and len(words) == 2 and words[1] in (macro, site):
                    macro = site = None
                elif words[0] == "SIZE" and len(words) >= 4:
                    size = (float(words[1]), float(words[3]))
                    if macro:
                        sizes[macro] = size
                    elif site:
                        sites[site] = size
                elif words[0] == "CLASS" and macro and pin is None and words[1] == "BLOCK":
                    blocks.add(macro)
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
    return sizes, blocks, sites, directions


def def_statements(def_file, design):
    """Yields (section, tokens) for each statement of the DEF sections that are drawn."""
    wanted = ("COMPONENTS", "SPECIALNETS", "NETS")
    section, lines = None, []
    with open(def_file) as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue
            if section is None:
                words = text.split()
                if words[0] in wanted:
                    section = words[0]
                elif words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design["die"] = db.Box(*numbers[:4])
                elif words[0] == "ROW":
                    design["rows"].append(words)
                continue
            if text.startswith("END ") and text.split()[1] == section:
                section = None
                continue
            lines.append(text)
            if text.endswith(";"):
                yield section, " ".join(lines).split()
                lines = []


def route_segments(tokens, start, layers, special):
    """Returns (layer, width, x1, y1, x2, y2) for the wires on the given layers."""
    segments = []
    layer, width, previous = None, 0, None
    index = start
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 1 < len(tokens):
            if token == "SHIELD":
                index += 1
            layer = tokens[index + 1]
            previous = None
            index += 2
            if special and index < len(tokens) and tokens[index].isdigit():
                width = int(tokens[index])
                index += 1
            continue
        if token in ("RECT", "VIRTUAL"):
            closing = tokens.index(")", index)
            if token == "VIRTUAL":
                previous = (int(tokens[index + 2]), int(tokens[index + 3]))
            index = closing + 1
            continue
        if token == "(" and layer is not None:
            closing = tokens.index(")", index)
            x_word, y_word = tokens[index + 1], tokens[index + 2]
            if previous is None:
                point = (int(x_word), int(y_word))
            else:
                point = (previous[0] if x_word == "*" else int(x_word),
                         previous[1] if y_word == "*" else int(y_word))
                if layer in layers and point != previous:
                    segments.append((layer, width) + previous + point)
            previous = point
            index = closing + 1
            continue
        index += 1
    return segments


def read_def(def_file, library):
    sizes, blocks, sites, directions = library
    design = {"dbu": 1000, "die": None, "rows": [], "cells": [], "macros": [],
              "straps": [], "nets": {}, "unknown": set()}
    for section, tokens in def_statements(def_file, design):
        if section == "COMPONENTS":
            name, master = tokens[1], tokens[2]
            if master not in sizes:
                design["unknown"].add(master)
                continue
            if "(" not in tokens:
                continue
            where = tokens.index("(")
            x, y = int(tokens[where + 1]), int(tokens[where + 2])
            orientation = tokens[where + 4]
            width, height = (round(value * design["dbu"]) for value in sizes[master])
            if orientation in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = db.Box(x, y, x + width, y + height)
            if master in blocks:
                design["macros"].append((name, box))
            elif not PHYSICAL_CELLS.match(master):
                design["cells"].append((name, master, box))
        elif section == "SPECIALNETS":
            if tokens[1] in POWER_NETS:
                design["straps"] += route_segments(tokens, 2, STRAP_LAYERS, True)
        elif section == "NETS":
            pins, index = [], 2
            while index + 3 < len(tokens) and tokens[index] == "(":
                pins.append((tokens[index + 1], tokens[index + 2]))
                index += 4
            clock = "USE" in tokens and tokens[tokens.index("USE") + 1] == "CLOCK"
            wires = route_segments(tokens, index, CLOCK_LAYERS, False)
            design["nets"][tokens[1]] = (pins, clock, wires)

    # Row area from the sites
    design["row_boxes"] = []
    for words in design["rows"]:
        site_width, site_height = (round(value * design["dbu"]) for value in sites.get(words[2], (0, 0)))
        x, y = int(words[3]), int(words[4])
        columns, lines = int(words[7]), int(words[9])
        step_x, step_y = site_width, site_height
        if "STEP" in words:
            step_x, step_y = (int(word) for word in words[words.index("STEP") + 1:][:2])
        width = step_x * (columns - 1) + site_width
        height = step_y * (lines - 1) + site_height
        design["row_boxes"].append(db.Box(x, y, x + width, y + height))
    return design


def clock_trees(design, directions):
    """Maps every clock net to the port that roots its tree.

    A tree starts at a USE CLOCK net tied to a port and runs through buffers, inverters
    and clock gates from an input pin to their outputs. Flops and macros end it.
    """
    instance_nets = {}
    masters = {name: master for name, master, box in design["cells"]}
    for net, (pins, clock, wires) in design["nets"].items():
        for instance, pin in pins:
            instance_nets.setdefault(instance, []).append((pin, net))

    trees = {}
    for net, (pins, clock, wires) in design["nets"].items():
        ports = [pin for instance, pin in pins if instance == "PIN"]
        if clock and ports:
            trees[net] = ports[0]
    pending = list(trees)
    while pending:
        net = pending.pop()
        for instance, pin in design["nets"][net][0]:
            master = masters.get(instance)
            if master is None or not CLOCK_CELLS.match(master):
                continue
            if directions.get((master, pin)) != "INPUT":
                continue
            for other_pin, other_net in instance_nets[instance]:
                if directions.get((master, other_pin)) == "OUTPUT" and other_net not in trees:
                    trees[other_net] = trees[net]
                    pending.append(other_net)
    return trees


def macro_label(name):
    for pattern, label in MACRO_ROLES:
        found = re.search(pattern, name)
        if found:
            return label.format(*found.groups())
    return name.rsplit(".", 1)[0]


class Canvas:
    """RGB picture over the die with a legend strip below, filled from klayout regions."""

    def __init__(self, die, width):
        self.step = math.ceil(die.width() / width)
        self.width = math.ceil(die.width() / self.step)
        self.die_height = math.ceil(die.height() / self.step)
        self.height = self.die_height + LEGEND_HEIGHT
        self.origin = db.Point(die.left, die.bottom - LEGEND_HEIGHT * self.step)
        self.pixels = numpy.empty((self.height, self.width, 3))
        self.pixels[:] = rgb(BACKGROUND)

    def to_dbu(self, column, row):
        """Point of a pixel corner, counted from the top left."""
        return db.Point(self.origin.x + round(column * self.step),
                        self.origin.y + round((self.height - row) * self.step))

    def coverage(self, region):
        pitch = db.Vector(self.step, self.step)
        area = region.rasterize(self.origin, pitch, pitch, self.width, self.height)
        return numpy.array(area)[::-1] / float(self.step * self.step)

    def paint(self, region, color, opacity=1.0):
        if region.is_empty():
            return
        alpha = numpy.clip(self.coverage(region), 0.0, 1.0)[..., None] * opacity
        self.pixels[:] = self.pixels * (1.0 - alpha) + numpy.array(rgb(color)) * alpha

    def lines(self, segments, width_pixels):
        """Region of wires drawn at a fixed width on the picture, not at their own width."""
        half = max(1, round(width_pixels * self.step / 2))
        boxes = db.Region()
        for layer, width, x1, y1, x2, y2 in segments:
            boxes.insert(db.Box(min(x1, x2) - half, min(y1, y2) - half,
                                max(x1, x2) + half, max(y1, y2) + half))
        return boxes.merged()

    def text(self, label, height_pixels, vertical=False):
        """Text region centred on the origin."""
        generator = db.TextGenerator.default_generator()
        magnification = height_pixels * self.step / (generator.dheight() * 1000.0)
        region = generator.text(label, 0.001, magnification)
        if vertical:
            region.transform(db.Trans(db.Trans.R90))
        return region.moved(-region.bbox().center().x, -region.bbox().center().y)

    def text_width(self, label, height_pixels):
        return len(label) * height_pixels * 0.75

    def save(self, png_file, comment):
        image = numpy.clip(numpy.rint(self.pixels * 255.0), 0, 255).astype(numpy.uint8)
        write_png(png_file, image, comment)


def rgb(color):
    return tuple(int(color[index:index + 2], 16) / 255.0 for index in (1, 3, 5))


def write_png(png_file, image, comment):
    """Writes an RGB PNG with a tEXt comment, choosing a filter per row to keep it small."""
    height, width, channels = image.shape
    raw = image.reshape(height, width * channels).astype(numpy.int16)
    left = numpy.zeros_like(raw)
    left[:, channels:] = raw[:, :-channels]
    above = numpy.zeros_like(raw)
    above[1:] = raw[:-1]
    corner = numpy.zeros_like(raw)
    corner[1:, channels:] = raw[:-1, :-channels]

    # Paeth predictor
    estimate = left + above - corner
    distance_left = numpy.abs(estimate - left)
    distance_above = numpy.abs(estimate - above)
    distance_corner = numpy.abs(estimate - corner)
    paeth = numpy.where((distance_left <= distance_above) & (distance_left <= distance_corner), left,
                        numpy.where(distance_above <= distance_corner, above, corner))

    candidates = [raw, raw - left, raw - above, raw - (left + above) // 2, raw - paeth]
    candidates = [numpy.mod(candidate, 256).astype(numpy.uint8) for candidate in candidates]
    scores = numpy.stack([numpy.where(candidate < 128, candidate, 256 - candidate.astype(numpy.int16)).sum(axis=1)
                          for candidate in candidates])
    choice = scores.argmin(axis=0)
    rows = bytearray()
    for row in range(height):
        rows.append(int(choice[row]))
        rows += candidates[choice[row]][row].tobytes()

    def chunk(kind, payload):
        body = kind + payload
        return struct.pack(">I", len(payload)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(png_file, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
        handle.write(chunk(b"IEND", b""))


def cell_density(canvas, design):
    """Cell area over row area on bins of ten rows, spread back to pixels."""
    die = design["die"]
    row_height = min((box.height() for box in design["row_boxes"]), default=die.height())
    bin_size = max(canvas.step, 10 * row_height)
    columns = math.ceil(die.width() / bin_size)
    lines = math.ceil(die.height() / bin_size)
    rows = db.Region()
    for box in design["row_boxes"]:
        rows.insert(box)
    rows.merge()
    pitch = db.Vector(bin_size, bin_size)
    row_area = numpy.array(rows.rasterize(die.p1, pitch, pitch, columns, lines))

    cell_area = numpy.zeros((lines, columns))
    for name, master, box in design["cells"]:
        center = box.center()
        line = min(lines - 1, max(0, (center.y - die.bottom) // bin_size))
        column = min(columns - 1, max(0, (center.x - die.left) // bin_size))
        cell_area[line, column] += box.area()
    density = numpy.where(row_area > 0.2 * bin_size * bin_size,
                          cell_area / numpy.maximum(row_area, 1.0), 0.0)
    density = numpy.clip(density, 0.0, 1.0)

    # Bilinear spread over the die pixels
    x_bins = (numpy.arange(canvas.width) + 0.5) * canvas.step / bin_size - 0.5
    y_bins = (numpy.arange(canvas.die_height) + 0.5) * canvas.step / bin_size - 0.5
    spread = numpy.array([numpy.interp(x_bins, numpy.arange(columns), line) for line in density])
    spread = numpy.array([numpy.interp(y_bins, numpy.arange(lines), column) for column in spread.T]).T

    # Whole steps keep the PNG small
    full = numpy.zeros((canvas.height, canvas.width))
    full[:canvas.die_height] = numpy.round(spread[::-1] * (DENSITY_STEPS - 1)) / (DENSITY_STEPS - 1)
    return rows, full


def draw_legend(canvas, items):
    """Two legend lines below the die, each item a swatch and its text."""
    gap = 22
    row_tops = [canvas.die_height + 10, canvas.die_height + 34]
    column = 8
    line = 0
    for draw_swatch, label, swatch in items:
        width = swatch + 6 + canvas.text_width(label, TEXT_HEIGHT)
        if column + width > canvas.width - 8 and line == 0:
            line, column = 1, 8
        top = row_tops[line]
        draw_swatch(db.Box(canvas.to_dbu(column, top + 14), canvas.to_dbu(column + swatch, top)))
        center = canvas.to_dbu(column + swatch + 6 + canvas.text_width(label, TEXT_HEIGHT) / 2, top + 7)
        canvas.paint(canvas.text(label, TEXT_HEIGHT).moved(center.x, center.y), LEGEND_TEXT)
        column += width + gap


def main():
    if len(sys.argv) < 4:
        print(__doc__.strip().splitlines()[-1])
        return 2
    def_file, png_file, lef_files = sys.argv[1], sys.argv[2], sys.argv[3:]

    library = read_lefs(lef_files)
    design = read_def(def_file, library)
    die = design["die"]
    if die is None or design["unknown"]:
        missing = ", ".join(sorted(design["unknown"])[:5]) or "DIEAREA"
        print(f"{def_file}: cannot draw, missing {missing}", file=sys.stderr)
        return 1
    canvas = Canvas(die, IMAGE_WIDTH)
    pixel = canvas.step

    # Standard-cell area shaded by density
    rows, density = cell_density(canvas, design)
    row_cover = numpy.clip(canvas.coverage(rows), 0.0, 1.0)[..., None]
    sparse, dense = numpy.array(rgb(SPARSE_CELLS)), numpy.array(rgb(DENSE_CELLS))
    shade = sparse + (dense - sparse) * density[..., None]
    canvas.pixels[:] = canvas.pixels * (1.0 - row_cover) + shade * row_cover
    canvas.paint(db.Region(die) - db.Region(die.enlarged(-pixel, -pixel)), DIE_EDGE)

    # Macro bodies
    macros = db.Region()
    for name, box in design["macros"]:
        macros.insert(box)
    canvas.paint(macros, MACRO_FILL)

    # Power straps, thin and translucent
    canvas.paint(canvas.lines(design["straps"], 1.0), STRAP_COLOR, STRAP_OPACITY)

    # Clock trunks by tree
    trees = clock_trees(design, library[3])
    order = list(TREE_COLORS)
    roots = sorted(set(trees.values()), key=lambda root: (order.index(root) if root in order else len(order), root))
    drawn_roots = []
    for root in roots:
        wires = [wire for net, tree in trees.items() if tree == root
                 for wire in design["nets"][net][2]]
        if wires:
            canvas.paint(canvas.lines(wires, CLOCK_WIDTH), TREE_COLORS.get(root, OTHER_TREE_COLOR))
            drawn_roots.append((root, len(wires)))

    # Macro edges and role labels
    edge = round(1.5 * pixel)
    for name, box in design["macros"]:
        canvas.paint(db.Region(box) - db.Region(box.enlarged(-edge, -edge)), MACRO_EDGE)
        vertical = box.height() > box.width()
        label = canvas.text(macro_label(name), TEXT_HEIGHT, vertical)
        canvas.paint(label.moved(box.center().x, box.center().y), MACRO_TEXT)

    # Legend
    def macro_swatch(box):
        canvas.paint(db.Region(box), MACRO_FILL)
        canvas.paint(db.Region(box) - db.Region(box.enlarged(-edge, -edge)), MACRO_EDGE)

    def density_swatch(box):
        for step in range(DENSITY_STEPS):
            part = db.Box(box.left + step * box.width() // DENSITY_STEPS, box.bottom,
                          box.left + (step + 1) * box.width() // DENSITY_STEPS, box.top)
            mix = tuple(a + (b - a) * step / (DENSITY_STEPS - 1)
                        for a, b in zip(rgb(SPARSE_CELLS), rgb(DENSE_CELLS)))
            canvas.paint(db.Region(part), "#%02x%02x%02x" % tuple(round(255 * value) for value in mix))

    def line_swatch(color, opacity=1.0, width=CLOCK_WIDTH):
        def draw(box):
            middle = box.center().y
            canvas.paint(canvas.lines([("", 0, box.left, middle, box.right, middle)], width), color, opacity)
        return draw

    items = [(macro_swatch, "macro", 18),
             (density_swatch, "standard-cell density, 0 to 1", 48)]
    for root, count in drawn_roots:
        items.append((line_swatch(TREE_COLORS.get(root, OTHER_TREE_COLOR)), f"{root} tree on M5-M7", 18))
    if design["straps"]:
        items.append((line_swatch(STRAP_COLOR, STRAP_OPACITY, 1.0), "VDD/VSS straps on M8/M9", 18))
    scale = 20
    items.append((line_swatch(LEGEND_TEXT, 1.0, 1.0), f"{scale} um", round(scale * design["dbu"] / pixel)))
    draw_legend(canvas, items)

    canvas.save(png_file, f"Generated by scripts/layout_image.py from {def_file}")
    counts = [f"{len(design['macros'])} macros", f"{len(design['cells'])} cells"]
    counts += [f"{count} {root} trunk wires" for root, count in drawn_roots]
    counts.append(f"{len(design['straps'])} straps")
    print(f"{png_file}: {canvas.width} x {canvas.height} px, " + ", ".join(counts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
