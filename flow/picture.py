#!/usr/bin/env python3
import math
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
LEF_FILES = [os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef") for tag in ("L", "SL", "R")]
LEF_FILES += [os.path.join(PLATFORM, "lef", f"{name}.lef") for name in ("fakeram7_256x32", "fakeram7_256x256")]

# units by instance prefix, the more specific prefix first
UNITS = [
    ("u_decoder.", "decoder", "#d62728"),
    ("u_sequencer.", "sequencer", "#17becf"),
    ("u_history.", "history", "#8c564b"),
    ("u_state.", "state pipeline", "#ff7f0e"),
    ("u_mac_array.g_unit[0].", "MAC unit 0", "#1f77b4"),
    ("u_mac_array.g_unit[1].", "MAC unit 1", "#2ca02c"),
    ("u_mac_array.g_unit[2].", "MAC unit 2", "#9467bd"),
    ("u_mac_array.g_unit[3].", "MAC unit 3", "#e377c2"),
    ("u_mac_array.", "array control", "#8a8a1a"),
    ("u_reciprocal.", "reciprocal", "#000000"),
    ("u_output.", "output buffer", "#f2c200"),
]
OTHER_COLOR = "#a8a8a8"
CORE_COLOR = "#f0f0f0"
FAINT_COLOR = "#d8d8d8"
MACRO_COLOR = "#ffffff"
BACKGROUND = "#ffffff"
INK = "#202020"
CLOCK_PIN_COLOR = "#c00000"
SPARE_COLOR = "#00c000"
SPARE_USED_COLOR = "#e000e0"
SPARE = re.compile(r"^spare_(\d+)_")

# clock picture: free-running tree in reds, gated subtrees in blues, trunks wider than leaf nets
FREE_TRUNK = "#b2182b"
FREE_LEAF = "#f4a582"
GATED_TRUNK = "#2166ac"
GATED_LEAF = "#92c5de"
BRANCH_BUFFER = "#000000"
LEAF_BUFFER = "#606060"
TRUNK_WIDTH = 2
LEAF_WIDTH = 1

# synthesis names its logic cells without the hierarchy, and repair after the clock tree renames
# the gates that it remaps
TRACED = re.compile(r"_\d+_$|remap\d+$")
FILL = re.compile(r"FILLER|TAP_|PHY_EDGE")
# broadcast nets (clock, reset, scan enable, buffered enables) would join unrelated units
TRACE_MAX_PINS = 16

WIDTH = 480
SIDE_MARGIN = 16
TOP_MARGIN = 4
SOUTH_MARGIN = 16
LEGEND_ROW = 12
LEGEND_COLUMNS = 3
# fonts of the layout viewer as (font, size in pixels): bold sans for the sides, plain sans elsewhere
SIDE_FONT = (2, 8)
NAME_FONT = (3, 7)
SMALL_FONT = (3, 6)


def read_sizes():
    sizes = {}
    for path in LEF_FILES:
        with open(path) as lef:
            text = lef.read()
        for name, width, height in re.findall(r"^MACRO (\S+)\s*\n(?:(?!^MACRO ).)*?^\s*SIZE (\S+) BY (\S+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def section(text, name):
    match = re.search(rf"^{name} (\d+) ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        sys.exit(f"picture: no {name} section in the DEF")
    blocks = re.split(r"^\s*- ", match.group(2), flags=re.M)[1:]
    if len(blocks) != int(match.group(1)):
        sys.exit(f"picture: {name} declares {match.group(1)} entries and holds {len(blocks)}")
    return blocks


def unescape(name):
    return name.replace("\\", "")


def rgb(color):
    return bytes.fromhex(color[1:])


class Layout:
    def __init__(self, path):
        with open(path) as def_file:
            text = def_file.read()

        # die and core
        self.scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
        die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M).groups()
        self.die = [int(value) / self.scale for value in die]
        row = re.search(r"^ROW \S+ \S+ (\d+) (\d+)", text, re.M)
        self.core_margin = (int(row.group(1)) / self.scale - self.die[0], int(row.group(2)) / self.scale - self.die[1])

        # cells
        sizes = read_sizes()
        self.cells = []
        component = re.compile(r"(\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
        for block in section(text, "COMPONENTS"):
            match = component.match(block)
            if not match:
                sys.exit(f"picture: component not placed: {block.strip()}")
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                sys.exit(f"picture: no LEF size for {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            left, bottom = int(x) / self.scale, int(y) / self.scale
            self.cells.append((unescape(name), master, (left, bottom, left + width, bottom + height)))
        self.index = {cell[0]: number for number, cell in enumerate(self.cells)}

        # signal pins
        self.pins = {}
        for block in section(text, "PINS"):
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            if "+ SPECIAL" not in block and place:
                self.pins[unescape(block.split(None, 1)[0])] = (int(place.group(1)) / self.scale, int(place.group(2)) / self.scale)
        self.net_blocks = section(text, "NETS")

    def nets(self):
        for block in self.net_blocks:
            name = unescape(block.split(None, 1)[0])
            head = block.split("+", 1)[0]
            pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            yield name, pins, block

    def wires(self, block):
        # centre lines only, without vias, patches or extensions
        routing = re.search(r"\+ ROUTED (.*?);", block, re.S)
        if not routing:
            return
        for statement in re.split(r"\bNEW\b", routing.group(1)):
            last = None
            skip = False
            for token in re.findall(r"\([^)]*\)|\S+", statement):
                if token in ("RECT", "VIRTUAL"):
                    skip = token == "RECT"
                    last = last if skip else None
                    continue
                if not token.startswith("("):
                    continue
                if skip:
                    skip = False
                    continue
                values = token.strip("() ").split()
                x = last[0] if values[0] == "*" else int(values[0]) / self.scale
                y = last[1] if values[1] == "*" else int(values[1]) / self.scale
                if last is not None and (x, y) != last:
                    yield last, (x, y)
                last = (x, y)


def unit_of(name):
    for number, (prefix, _, _) in enumerate(UNITS):
        if name.startswith(prefix):
            return number
    return None


def assign_units(layout):
    # a cell that synthesis named takes the majority unit of its labelled neighbours, one netlist hop
    # at a time out from the named cells, so it joins the unit of the nearest registers
    count = len(layout.cells)
    label = [unit_of(name) for name, _, _ in layout.cells]
    neighbours = [[] for _ in range(count)]
    for _, pins, _ in layout.nets():
        members = [layout.index[inst] for inst, _ in pins if inst in layout.index]
        if len(members) > TRACE_MAX_PINS:
            continue
        for member in members:
            neighbours[member].extend(other for other in members if other != member)

    frontier = [number for number in range(count) if label[number] is not None]
    while frontier:
        votes = defaultdict(Counter)
        for number in frontier:
            for other in neighbours[number]:
                if label[other] is None and not FILL.match(layout.cells[other][0]):
                    votes[other][label[number]] += 1
        frontier = []
        for number, ballot in votes.items():
            label[number] = min(ballot, key=lambda unit: (-ballot[unit], unit))
            frontier.append(number)
    return label


def cell_kinds(layout, label):
    # buffers added by the layout flow stay grey
    kinds = []
    for (name, master, _), unit in zip(layout.cells, label):
        if FILL.match(name):
            kinds.append("fill")
        elif master.startswith("fakeram"):
            kinds.append("macro")
        elif unit is not None and (unit_of(name) is not None or TRACED.match(name)):
            kinds.append(unit)
        else:
            kinds.append("other")
    return kinds


class Canvas:
    def __init__(self, layout, legend_entries):
        self.layout = layout
        die_width = layout.die[2] - layout.die[0]
        die_height = layout.die[3] - layout.die[1]
        self.pitch = die_width / (WIDTH - 2 * SIDE_MARGIN)
        self.die_pixels = (WIDTH - 2 * SIDE_MARGIN, round(die_height / self.pitch))
        self.legend_rows = -(-legend_entries // LEGEND_COLUMNS)
        self.legend_height = self.legend_rows * LEGEND_ROW + 2
        self.height = TOP_MARGIN + self.die_pixels[1] + SOUTH_MARGIN + self.legend_height
        self.origin = (SIDE_MARGIN, self.legend_height + SOUTH_MARGIN)
        self.image = [[rgb(BACKGROUND)] * WIDTH for _ in range(self.height)]
        self.glyphs = {}
        self.line_boxes = {}

    # pixel coordinates run from the lower left corner of the picture
    def pixel(self, column, row, color):
        if 0 <= column < WIDTH and 0 <= row < self.height:
            self.image[self.height - 1 - row][column] = color

    def rect(self, left, bottom, right, top, color):
        # pixels with their centre inside, at least one
        columns = range(math.ceil(left - 0.5), math.ceil(right - 0.5)) or [round((left + right) / 2 - 0.5)]
        rows = range(math.ceil(bottom - 0.5), math.ceil(top - 0.5)) or [round((bottom + top) / 2 - 0.5)]
        for row in rows:
            for column in columns:
                self.pixel(column, row, rgb(color))

    def frame(self, left, bottom, right, top, color):
        self.rect(left, bottom, right, bottom + 1, color)
        self.rect(left, top - 1, right, top, color)
        self.rect(left, bottom, left + 1, top, color)
        self.rect(right - 1, bottom, right, top, color)

    def point(self, x, y):
        return (self.origin[0] + (x - self.layout.die[0]) / self.pitch, self.origin[1] + (y - self.layout.die[1]) / self.pitch)

    def die_rect(self, left, bottom, right, top, color, outline=False):
        x0, y0 = self.point(left, bottom)
        x1, y1 = self.point(right, top)
        (self.frame if outline else self.rect)(round(x0), round(y0), round(x1), round(y1), color)

    def core(self):
        die = self.layout.die
        margin_x, margin_y = self.layout.core_margin
        self.die_rect(die[0] + margin_x, die[1] + margin_y, die[2] - margin_x, die[3] - margin_y, CORE_COLOR)

    def outline(self):
        self.die_rect(*self.layout.die, INK, outline=True)

    def tiles(self, kinds, colors):
        # cells are smaller than a pixel, so each pixel takes the kind with the largest area in it,
        # and keeps the core colour where cells cover less than a third of it
        columns, rows = self.die_pixels
        area = defaultdict(Counter)
        for (_, _, (left, bottom, right, top)), kind in zip(self.layout.cells, kinds):
            if kind not in colors:
                continue
            x0, y0 = ((left - self.layout.die[0]) / self.pitch, (bottom - self.layout.die[1]) / self.pitch)
            x1, y1 = ((right - self.layout.die[0]) / self.pitch, (top - self.layout.die[1]) / self.pitch)
            for column in range(int(x0), min(int(x1) + 1, columns)):
                overlap_x = min(x1, column + 1) - max(x0, column)
                if overlap_x <= 0:
                    continue
                for row in range(int(y0), min(int(y1) + 1, rows)):
                    overlap_y = min(y1, row + 1) - max(y0, row)
                    if overlap_y > 0:
                        area[(column, row)][kind] += overlap_x * overlap_y
        for (column, row), shares in area.items():
            if sum(shares.values()) < 1 / 3:
                continue
            kind = min(shares, key=lambda key: (-shares[key], str(key)))
            self.pixel(self.origin[0] + column, self.origin[1] + row, rgb(colors[kind]))

    def macros(self, names=True):
        for name, master, (left, bottom, right, top) in self.layout.cells:
            if not master.startswith("fakeram"):
                continue
            self.die_rect(left, bottom, right, top, MACRO_COLOR)
            # the outline lies just outside the macro to leave the narrow banks their full width for the name
            x0, y0 = self.point(left, bottom)
            x1, y1 = self.point(right, top)
            self.frame(round(x0) - 1, round(y0) - 1, round(x1) + 1, round(y1) + 1, INK)
            if not names:
                continue
            centre = ((x0 + x1) / 2, (y0 + y1) / 2)
            if self.text_width(name, NAME_FONT) < x1 - x0 - 4:
                self.text(name, *centre, "centre", font=NAME_FONT)
            elif self.text_width(name, NAME_FONT) < y1 - y0 - 6:
                self.text(name, *centre, "centre", rotate=True, font=NAME_FONT)
            else:
                # the narrow history banks take their name in two lines, split after the bank index
                head, tail = name.split("].", 1)
                lines = [head + "].", tail]
                step = self.glyph("Xg", SMALL_FONT)[1]
                for number, line in enumerate(lines):
                    self.text(line, round(x0) + (number + 0.5) * step, centre[1], "centre", rotate=True, font=SMALL_FONT)

    def sides(self):
        left = self.origin[0]
        right = self.origin[0] + self.die_pixels[0]
        bottom = self.origin[1]
        for name, (x, y) in self.layout.pins.items():
            px, py = self.point(x, y)
            if px <= left + 0.5:
                self.rect(left - 3, py - 0.5, left, py + 0.5, INK)
            elif px >= right - 0.5:
                self.rect(right, py - 0.5, right + 3, py + 0.5, INK)
            elif py <= bottom + 0.5:
                self.rect(px - 0.5, bottom - 3, px + 0.5, bottom, INK)

        def middle(prefix, axis):
            values = [self.point(*position)[axis] for name, position in self.layout.pins.items() if name.startswith(prefix)]
            if not values:
                sys.exit(f"picture: no {prefix}* pins in the DEF")
            return (min(values) + max(values)) / 2

        self.text("input stream", left - 10, middle("in_", 1), "centre", rotate=True, font=SIDE_FONT)
        self.text("output stream", right + 10, middle("out_", 1), "centre", rotate=True, font=SIDE_FONT)
        self.text("scan and test", middle("scan_", 0), bottom - 10, "centre", font=SIDE_FONT)
        if "core_clk" not in self.layout.pins:
            sys.exit("picture: no core_clk pin in the DEF")
        _, clock_y = self.point(*self.layout.pins["core_clk"])
        self.rect(left - 6, clock_y - 2, left, clock_y + 2, CLOCK_PIN_COLOR)
        self.text("core_clk", left - 6, bottom - 10, "left", font=SIDE_FONT)

    def legend(self, entries):
        column_width = (WIDTH - 2 * SIDE_MARGIN) / LEGEND_COLUMNS
        for number, (title, style, color) in enumerate(entries):
            column, row = number // self.legend_rows, number % self.legend_rows
            x = round(SIDE_MARGIN + column * column_width)
            y = self.legend_height - (row + 1) * LEGEND_ROW
            if style == "box":
                self.rect(x, y + 1, x + 12, y + 9, color)
                self.frame(x, y + 1, x + 12, y + 9, INK)
            elif style == "swatch":
                self.rect(x, y + 1, x + 12, y + 9, color)
            elif style == "trunk":
                self.rect(x, y + 4, x + 12, y + 4 + TRUNK_WIDTH, color)
            elif style == "leaf":
                self.rect(x, y + 4, x + 12, y + 4 + LEAF_WIDTH, color)
            elif style == "gate":
                self.gate(x + 6, y + 5)
            elif style == "spare":
                self.spare(x + 6, y + 5, color)
            else:
                self.marker(x + 6, y + 5, style, color)
            self.text(title, x + 16, y + 5, "left", font=NAME_FONT)

    def marker(self, x, y, size, color):
        half = size / 2
        self.rect(x - half, y - half, x + half, y + half, color)

    def spare(self, x, y, color=SPARE_COLOR):
        self.marker(x, y, 7, INK)
        self.marker(x, y, 5, color)

    def gate(self, x, y):
        self.marker(x, y, 6, GATED_TRUNK)
        self.marker(x, y, 2, BACKGROUND)

    def draw_text(self, string, font):
        # the viewer draws text upright only, so each label is drawn alone and pasted in
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell("text")
        text = db.DText(string, db.DTrans(db.DVector(10, 20)))
        text.font, text.size = font
        cell.shapes(layout.layer(1, 0)).insert(text)
        width = 40 + 10 * len(string)
        # a cell that spans a single point is drawn as a dot, so a hidden box gives it the frame size
        cell.shapes(layout.layer(2, 0)).insert(db.DBox(0, 0, width, 40))
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("apply-text-trans", "true")
        view.set_config("text-color", "#000000")
        view.show_layout(layout, False)
        view.clear_layers()
        node = lay.LayerPropertiesNode()
        node.source = "1/0@1"
        node.frame_color = 0
        view.insert_layer(view.end_layers(), node)
        view.max_hier()
        raw = view.get_pixels_with_options(width, 40, 0, 1, 0, db.DBox(0, 0, width, 40)).to_bytes()
        ink = {(x, y) for y in range(40) for x in range(width) if raw[4 * (y * width + x)] < 128}
        if string != " ":
            # the viewer marks each text origin with a dot, which an empty text shows alone
            ink -= self.draw_text(" ", font)
        if not ink and string != " ":
            sys.exit(f"picture: the viewer drew no text for {string!r}")
        return ink

    def glyph(self, string, font):
        if font not in self.line_boxes:
            # cap, descender and bracket together give the line box of the font
            rows = [y for _, y in self.draw_text("Xg[", font)]
            self.line_boxes[font] = (min(rows), max(rows) - min(rows) + 1)
        if (string, font) not in self.glyphs:
            ink = self.draw_text(string, font)
            left = min(x for x, _ in ink)
            top, height = self.line_boxes[font]
            width = max(x for x, _ in ink) - left + 1
            self.glyphs[(string, font)] = (width, height, {(x - left, y - top) for x, y in ink})
        return self.glyphs[(string, font)]

    def text_width(self, string, font):
        return self.glyph(string, font)[0]

    def text(self, string, x, y, anchor="left", rotate=False, font=NAME_FONT):
        width, height, glyph = self.glyph(string, font)
        along = {"left": 0, "centre": width / 2, "right": width}[anchor]
        for glyph_x, glyph_y in glyph:
            if rotate:
                # a quarter turn anticlockwise, read from the bottom
                self.pixel(round(x - height / 2) + glyph_y, round(y - along) + glyph_x, rgb(INK))
            else:
                self.pixel(round(x - along) + glyph_x, round(y + height / 2) - 1 - glyph_y, rgb(INK))

    def save(self, path, note):
        # palette PNG, since the picture holds few colours and the repository keeps it
        palette = {}
        rows = bytearray()
        for line in self.image:
            rows.append(0)
            for color in line:
                if color not in palette:
                    if len(palette) == 256:
                        sys.exit("picture: more than 256 colours")
                    palette[color] = len(palette)
                rows.append(palette[color])

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n")
            png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", WIDTH, self.height, 8, 3, 0, 0, 0)))
            png.write(chunk(b"tEXt", b"Comment\x00" + note.encode()))
            png.write(chunk(b"PLTE", b"".join(sorted(palette, key=palette.get))))
            png.write(chunk(b"IDAT", zlib.compress(bytes(rows), 9)))
            png.write(chunk(b"IEND", b""))


def used_spares(layout):
    # a spare cell is in use once a pin of it is on a net other than its cluster's tie
    used = set()
    for name, pins, _ in layout.nets():
        for inst, _ in pins:
            match = SPARE.match(inst)
            if match and name != f"spare_{match.group(1)}_tie_lo" and not inst.endswith("_tie"):
                used.add(inst)
    return used


def placement(layout, png_path, note):
    # units
    label = assign_units(layout)
    kinds = cell_kinds(layout, label)

    named = sum(1 for name, _, _ in layout.cells if unit_of(name) is not None)
    traced = [kind for (name, _, _), kind in zip(layout.cells, kinds) if TRACED.match(name)]
    untraced = traced.count("other")
    print(f"cells named by unit {named}, traced to a unit {len(traced) - untraced}, not traced {untraced}, "
          f"clock tree and buffers {kinds.count('other') - untraced}")
    for number, (_, title, _) in enumerate(UNITS):
        print(f"  {title:16s} {kinds.count(number):6d}")

    # picture
    entries = [(title, "swatch", color) for _, title, color in UNITS]
    entries += [("clock tree, buffers", "swatch", OTHER_COLOR), ("fill and taps", "box", CORE_COLOR), ("SRAM macro", "box", MACRO_COLOR),
                ("spare cell cluster", "spare", SPARE_COLOR)]
    used = used_spares(layout)
    if used:
        entries.append(("spare cluster in use", "spare", SPARE_USED_COLOR))
    canvas = Canvas(layout, len(entries))
    canvas.core()
    colors = {number: color for number, (_, _, color) in enumerate(UNITS)}
    colors["other"] = OTHER_COLOR
    canvas.tiles(kinds, colors)
    canvas.macros()

    # spare clusters at the middle of their cells
    clusters = defaultdict(list)
    for name, _, (left, bottom, right, top) in layout.cells:
        match = SPARE.match(name)
        if match:
            clusters[match.group(1)].append(((left + right) / 2, (bottom + top) / 2))
    print(f"spare clusters {len(clusters)}, spare cells {sum(len(members) for members in clusters.values())}, "
          f"in use {len(used)}")
    for cluster, members in clusters.items():
        in_use = sorted(name for name in used if SPARE.match(name).group(1) == cluster)
        if in_use:
            print(f"  cluster {cluster}: {', '.join(in_use)}")
        x, y = canvas.point(sum(m[0] for m in members) / len(members), sum(m[1] for m in members) / len(members))
        canvas.spare(x, y, SPARE_USED_COLOR if in_use else SPARE_COLOR)
    canvas.outline()
    canvas.sides()
    canvas.legend(entries)
    canvas.save(png_path, note)


def clock_tree(layout, png_path, note):
    # clock nets by tree and level
    gates = {name for name, master, _ in layout.cells if master.startswith("ICG")}
    nets = {}
    for name, pins, block in layout.nets():
        gated_root = any(inst in gates and pin == "GCLK" for inst, pin in pins)
        if name == "core_clk" or name.startswith("clknet_") or gated_root:
            free = name.endswith("core_clk")
            leaf = name.startswith("clknet_leaf_")
            nets[name] = ((FREE_LEAF if leaf else FREE_TRUNK) if free else (GATED_LEAF if leaf else GATED_TRUNK),
                          LEAF_WIDTH if leaf else TRUNK_WIDTH, list(layout.wires(block)))
    if not any(segments for _, _, segments in nets.values()):
        sys.exit("picture: no routed clock nets in the DEF")
    buffers = [(name, box) for name, _, box in layout.cells if name.startswith("clkbuf_")]
    print(f"clock nets {len(nets)}, wire segments {sum(len(segments) for _, _, segments in nets.values())}, "
          f"clock buffers {len(buffers)}, clock gates {len(gates)}")

    entries = [("core_clk trunk", "trunk", FREE_TRUNK), ("core_clk leaf nets", "leaf", FREE_LEAF),
               ("gated clock trunk", "trunk", GATED_TRUNK), ("gated leaf nets", "leaf", GATED_LEAF),
               ("branch buffer", 4, BRANCH_BUFFER), ("leaf buffer", 3, LEAF_BUFFER),
               ("clock gate", "gate", GATED_TRUNK), ("placed cells", "swatch", FAINT_COLOR), ("SRAM macro", "box", MACRO_COLOR)]
    # faint placement
    canvas = Canvas(layout, len(entries))
    canvas.core()
    kinds = ["cell" if not FILL.match(name) and not master.startswith("fakeram") else "fill" for name, master, _ in layout.cells]
    canvas.tiles(kinds, {"cell": FAINT_COLOR})
    canvas.macros(names=False)
    canvas.outline()

    # leaf nets under the trunks
    for color, width, segments in sorted(nets.values(), key=lambda net: net[1]):
        for start, end in segments:
            x0, y0 = canvas.point(*start)
            x1, y1 = canvas.point(*end)
            half = width / 2
            canvas.rect(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half, color)

    # buffers and gates
    by_name = {name: box for name, _, box in layout.cells}
    for name, (left, bottom, right, top) in buffers:
        x, y = canvas.point((left + right) / 2, (bottom + top) / 2)
        leaf = name.startswith("clkbuf_leaf_")
        canvas.marker(x, y, 3 if leaf else 4, LEAF_BUFFER if leaf else BRANCH_BUFFER)
    for name in sorted(gates):
        left, bottom, right, top = by_name[name]
        canvas.gate(*canvas.point((left + right) / 2, (bottom + top) / 2))

    canvas.sides()
    canvas.legend(entries)
    canvas.save(png_path, note)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("placement", "clock"):
        sys.exit("usage: picture.py placement|clock DEF PNG")
    kind, def_path, png_path = sys.argv[1:]
    layout = Layout(def_path)
    note = f"drawn by flow/picture.py {kind} from {os.path.basename(def_path)}"
    if kind == "placement":
        placement(layout, png_path, note)
    else:
        clock_tree(layout, png_path, note)


if __name__ == "__main__":
    main()
