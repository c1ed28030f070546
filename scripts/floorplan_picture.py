#!/usr/bin/env python3
"""Floorplan picture of a kpd layout, with the standard cells coloured by unit."""
import argparse
import os
import re
import sys
from collections import defaultdict

import numpy as np

# The view renders through Qt, which needs a platform before the import on
# a machine without a display.
os.environ.setdefault("QT_QPA_PLATFORM", "offscreen")
import klayout.db as db  # noqa: E402
import klayout.lay as lay  # noqa: E402


class InputError(Exception):
    pass


# Units, keyed by the first part of a register's hierarchical name
UNITS = [
    ("lane 0", 0x2f6bd0, r"g_lane\[0\]"),
    ("lane 1", 0x23a05a, r"g_lane\[1\]"),
    ("tile scheduler, ingress", 0xe8901e, r"u_tile_sched|u_ingress"),
    ("compactor, cand queue, merger, egress", 0xa8439c, r"u_compact|u_cand_queue|u_merge|u_egress"),
    ("APB, config CDC, reset syncs", 0xd8322c, r"u_apb_regs|u_cfg_cdc|u_\w*reset_sync"),
]
OTHER = ("other, clock tree, top", 0xb4b4b4)
GREY = len(UNITS)

# The vote looks this many cells deep into a cell's fan-out, and then its fan-in
CONE_LEVELS = 6

NOT_DRAWN = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload)")
SPARE = re.compile(r"^spare_c(\d+)_")


def unit_of(name):
    top = name.split(".", 1)[0]
    for index, (_, _, pattern) in enumerate(UNITS):
        if re.fullmatch(pattern, top):
            return index
    return None


# LEF views

BIT = re.compile(r"\[\d+\]$")


def read_lef(paths):
    masters = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    name = words[1]
                    macro = masters[name] = {"class": None, "size": None, "pins": {}}
                elif macro is None:
                    continue
                elif words[0] == "PIN" and len(words) > 1:
                    pin = BIT.sub("", words[1])
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    macro = None
                elif words[0] == "END" and pin is not None and len(words) > 1 and BIT.sub("", words[1]) == pin:
                    pin = None
                elif words[0] == "CLASS" and pin is None and macro["class"] is None:
                    macro["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and pin is None and len(words) >= 4 and words[2] == "BY":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                    macro["pins"][pin] = words[1]
    incomplete = sorted(name for name, macro in masters.items() if macro["class"] is None or macro["size"] is None)
    if not masters or incomplete:
        raise InputError(f"LEF macros without class or size: {', '.join(incomplete[:5]) or 'none read'}")
    return masters


# DEF placement

POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    design = {"dbu": None, "die": None, "components": [], "blockages": []}
    section = None
    declared = 0
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in POINT.findall(line)]
                    if len(points) < 2:
                        raise InputError(f"{path}:{number}: unparsed DIEAREA")
                    design["die"] = (min(x for x, _ in points), min(y for _, y in points),
                                     max(x for x, _ in points), max(y for _, y in points))
                elif words[0] in ("COMPONENTS", "BLOCKAGES"):
                    section = words[0]
                    declared = int(words[1])
                    found = 0
                elif words[0] in ("SPECIALNETS", "NETS"):
                    break
                continue

            if words[:2] == ["END", section]:
                if statement or found != declared:
                    raise InputError(f"{path}:{number}: {section} declares {declared} and holds {found}")
                section = None
                continue
            statement += words
            if not line.rstrip().endswith(";"):
                continue
            found += 1
            if section == "COMPONENTS":
                design["components"].append(parse_component(statement, path, number))
            else:
                design["blockages"].append(parse_blockage(statement, path, number))
            statement = []

    if design["dbu"] is None or design["die"] is None:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    if not design["components"]:
        raise InputError(f"{path} has no COMPONENTS")
    scale = 1.0 / design["dbu"]
    design["die"] = tuple(value * scale for value in design["die"])
    return design


def parse_component(words, path, number):
    if words[0] != "-" or len(words) < 4:
        raise InputError(f"{path}:{number}: unparsed component {' '.join(words[:6])}")
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            if words[at + 1] != "(" or words[at + 4] != ")":
                raise InputError(f"{path}:{number}: unparsed placement of {words[1]}")
            return (words[1].replace("\\", ""), words[2], int(words[at + 2]), int(words[at + 3]), words[at + 5])
    raise InputError(f"{path}:{number}: component {words[1]} is not placed")


def parse_blockage(words, path, number):
    text = " ".join(words)
    points = [(int(x), int(y)) for x, y in POINT.findall(text)]
    if len(words) < 3 or words[0] != "-" or words[1] not in ("LAYER", "PLACEMENT") or len(points) < 2:
        raise InputError(f"{path}:{number}: unparsed blockage {text[:80]}")
    rects = []
    if "POLYGON" in words:
        rects.append((min(x for x, _ in points), min(y for _, y in points),
                      max(x for x, _ in points), max(y for _, y in points)))
    else:
        rects = [points[i] + points[i + 1] for i in range(0, len(points) - 1, 2)]
    return words[1], rects


# Verilog netlist

TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\(?P<escaped>\S+)|(?P<name>[A-Za-z_][\w$]*)"
                   r"|(?P<constant>\d+'[sS]?[bodhBODH][0-9a-fA-FxzXZ_?]+)|(?P<number>\d+)"
                   r"|(?P<symbol>[()\[\]{}.,;:=])|(?P<stray>\S)", re.DOTALL)
DECLARATIONS = {"input", "output", "inout", "wire"}


class Tokens:
    def __init__(self, text, path):
        self.text = text
        self.path = path
        self.matches = TOKEN.finditer(text)
        self.position = 0
        self.advance()

    def advance(self):
        for match in self.matches:
            if match.lastgroup is None:
                continue
            self.kind = match.lastgroup
            self.value = match.group(match.lastgroup)
            self.position = match.start()
            if self.kind == "stray":
                self.fail(f"unexpected '{self.value}'")
            return
        self.kind = None
        self.value = None

    def take(self):
        value = self.value
        self.advance()
        return value

    def name(self):
        if self.kind not in ("escaped", "name"):
            self.fail(f"expected a name, found '{self.value}'")
        return self.take()

    def expect(self, symbol):
        if self.value != symbol or self.kind not in ("name", "symbol"):
            self.fail(f"expected '{symbol}', found '{self.value}'")
        self.advance()

    def number(self):
        if self.kind != "number":
            self.fail(f"expected a number, found '{self.value}'")
        return int(self.take())

    def fail(self, message):
        line = self.text.count("\n", 0, self.position) + 1
        raise InputError(f"{self.path}:{line}: unparsed netlist line ({message})")


def read_netlist(path):
    with open(path) as handle:
        tokens = Tokens(handle.read(), path)
    widths = {}
    instances = []
    aliases = []

    def bits():
        if tokens.value == "{" and tokens.kind == "symbol":
            tokens.advance()
            result = bits()
            while tokens.value == ",":
                tokens.advance()
                result += bits()
            tokens.expect("}")
            return result
        if tokens.kind == "constant":
            tokens.advance()
            return [None]
        base = tokens.name()
        if tokens.value == "[" and tokens.kind == "symbol":
            tokens.advance()
            high = tokens.number()
            low = high
            if tokens.value == ":":
                tokens.advance()
                low = tokens.number()
            tokens.expect("]")
            step = -1 if high >= low else 1
            return [f"{base}[{index}]" for index in range(high, low + step, step)]
        if base in widths:
            high, low = widths[base]
            step = -1 if high >= low else 1
            return [f"{base}[{index}]" for index in range(high, low + step, step)]
        return [base]

    tokens.expect("module")
    tokens.name()
    if tokens.value == "(":
        tokens.advance()
        while tokens.value != ")":
            tokens.name()
            if tokens.value == ",":
                tokens.advance()
        tokens.expect(")")
    tokens.expect(";")

    while not (tokens.kind == "name" and tokens.value == "endmodule"):
        if tokens.kind is None:
            tokens.fail("no endmodule")
        keyword = tokens.value if tokens.kind == "name" else None
        if keyword in DECLARATIONS:
            tokens.advance()
            span = None
            if tokens.value == "[":
                tokens.advance()
                high = tokens.number()
                tokens.expect(":")
                span = (high, tokens.number())
                tokens.expect("]")
            while True:
                declared = tokens.name()
                if span:
                    widths[declared] = span
                if tokens.value != ",":
                    break
                tokens.advance()
            tokens.expect(";")
        elif keyword == "assign":
            tokens.advance()
            left = bits()
            tokens.expect("=")
            right = bits()
            tokens.expect(";")
            if len(left) != len(right):
                tokens.fail("assign of unequal widths")
            aliases += [(a, b) for a, b in zip(left, right) if a and b]
        else:
            master = tokens.name()
            name = tokens.name()
            tokens.expect("(")
            pins = []
            while tokens.value == ".":
                tokens.advance()
                pin = tokens.name()
                tokens.expect("(")
                nets = [] if tokens.value == ")" else bits()
                tokens.expect(")")
                pins.append((pin, nets))
                if tokens.value != ",":
                    break
                tokens.advance()
            tokens.expect(")")
            tokens.expect(";")
            instances.append((master, name, pins))
    tokens.advance()
    if tokens.kind is not None:
        tokens.fail("more than one module, the netlist must be flat")
    if not instances:
        raise InputError(f"{path} has no instances")
    return instances, aliases


# Unit of every cell

def connectivity(instances, masters, index_of, aliases):
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for a, b in aliases:
        ra, rb = root(a), root(b)
        if ra != rb:
            parent[ra] = rb

    drivers = defaultdict(list)
    sinks = defaultdict(list)
    for master, name, pins in instances:
        cell = index_of.get(name)
        if cell is None:
            continue
        directions = masters[master]["pins"]
        for pin, nets in pins:
            direction = directions.get(pin)
            if direction is None:
                raise InputError(f"{name}: pin {pin} of {master} has no direction in the LEF")
            if direction not in ("OUTPUT", "INPUT"):
                continue
            side = drivers if direction == "OUTPUT" else sinks
            for net in nets:
                if net is not None:
                    side[root(net)].append(cell)

    source = []
    target = []
    for net, loads in sinks.items():
        for driver in drivers.get(net, ()):
            source += [driver] * len(loads)
            target += loads
    return np.array(source, dtype=np.int64), np.array(target, dtype=np.int64)


def cone_votes(anchors, passable, source, target, count):
    reach = np.zeros_like(anchors)
    for _ in range(CONE_LEVELS):
        carried = anchors + reach * passable[:, None]
        reach = np.stack([np.bincount(source, weights=carried[target, unit], minlength=count)
                          for unit in range(anchors.shape[1])], axis=1)
    return reach


def assign_units(cells, instances, masters, aliases):
    count = len(cells)
    index_of = {name: index for index, (name, *_rest) in enumerate(cells)}
    source, target = connectivity(instances, masters, index_of, aliases)

    units = np.full(count, GREY, dtype=np.int64)
    anchors = np.zeros((count, len(UNITS)))
    free = np.ones(count, dtype=bool)
    for index, (name, *_rest) in enumerate(cells):
        unit = unit_of(name)
        if unit is not None:
            units[index] = unit
            anchors[index, unit] = 1.0
            free[index] = False
        elif CLOCK_TREE.match(name) or SPARE.match(name):
            free[index] = False
    passable = free.astype(float)

    # Fan-out first, then fan-in for cells that reach no register
    ahead = cone_votes(anchors, passable, source, target, count)
    behind = cone_votes(anchors, passable, target, source, count)
    by_fanout = free & (ahead.sum(axis=1) > 0)
    by_fanin = free & ~by_fanout & (behind.sum(axis=1) > 0)
    units[by_fanout] = ahead[by_fanout].argmax(axis=1)
    units[by_fanin] = behind[by_fanin].argmax(axis=1)
    clock = sum(1 for name, *_rest in cells if CLOCK_TREE.match(name))
    return units, {"named": int((~free & (units < GREY)).sum()), "fanout": int(by_fanout.sum()),
                   "fanin": int(by_fanin.sum()), "clock": clock, "edges": len(source)}


# Picture

def tint(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [round(value + (255 - value) * share) for value in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


def shade(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    mixed = [round(value * (1 - share)) for value in channels]
    return (mixed[0] << 16) | (mixed[1] << 8) | mixed[2]


class Canvas:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("kpd_floorplan")
        self.layers = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, fill, frame=None):
        index = self.layout.layer(len(self.layers) + 1, 0)
        self.layers.append((index, fill, fill if frame is None else frame))
        return index

    def box(self, layer, left, bottom, right, top):
        self.top.shapes(layer).insert(db.DBox(left, bottom, right, top))

    def outline(self, layer, left, bottom, right, top, width):
        outer = db.Region(db.Box(*(round(value * 1000) for value in (left, bottom, right, top))))
        inner = outer.sized(-round(width * 1000))
        self.top.shapes(layer).insert(outer - inner)

    def ring(self, layer, x, y, radius, width):
        def disc(size):
            polygon = db.DPolygon.ellipse(db.DBox(x - size, y - size, x + size, y + size), 32)
            return db.Region(polygon.to_itype(self.layout.dbu))
        self.top.shapes(layer).insert(disc(radius) - disc(radius - width))

    def text(self, layer, string, x, y, height, anchor="left"):
        # The generator's glyphs are 0.8 um tall at unit magnification
        region = self.font.text(string.upper(), self.layout.dbu, height / 0.8)
        box = region.bbox()
        shift_x = round(x * 1000) - (box.center().x if anchor == "centre" else box.left)
        shift_y = round(y * 1000) - box.center().y
        self.top.shapes(layer).insert(region.moved(shift_x, shift_y))

    def save(self, path, width):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("cell-box-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for index, fill, frame in self.layers:
            properties = lay.LayerPropertiesNode()
            properties.source = f"{self.layout.get_info(index).layer}/0@1"
            properties.fill_color = fill
            properties.frame_color = frame
            properties.dither_pattern = 0
            properties.width = 1
            view.insert_layer(view.end_layers(), properties)
        bounds = self.top.dbbox().enlarged(40, 40)
        height = round(width * bounds.height() / bounds.width())
        view.save_image_with_options(path, width, height, 0, 2, 0, bounds, False)


def macro_label(name):
    parts = [part for part in name.split(".") if part not in ("u_macro", "u_ram", "u_lane")]
    lane = re.match(r"g_lane\[(\d+)\]$", parts[0])
    words = [f"lane {lane.group(1)}"] if lane else []
    words.append(parts[-1].removeprefix("u_").replace("_", " "))
    return " ".join(words)


def draw(design, cells, units, spares, keepouts, args, stats):
    canvas = Canvas()
    die_left, die_bottom, die_right, die_top = design["die"]
    die_width = die_right - die_left
    colours = [colour for _, colour, _ in UNITS] + [OTHER[1]]

    # Cells under macros, markers and text, which are drawn later and so on top
    cell_layers = [canvas.layer(colour) for colour in colours]
    macro_layers = [canvas.layer(tint(colour, 0.78), shade(colour, 0.25)) for colour in colours]
    outline_layer = canvas.layer(0x303030)
    spare_layer = canvas.layer(0x000000)
    halo_layer = canvas.layer(0xffffff)
    marker_layer = canvas.layer(0x000000)
    text_layer = canvas.layer(0x101010)

    def marker(x, y):
        canvas.ring(halo_layer, x, y, 26, 14)
        canvas.ring(marker_layer, x, y, 21, 8)

    for (name, master, left, bottom, right, top), unit in zip(cells, units):
        canvas.box(cell_layers[unit], left, bottom, right, top)

    label_height = 34.0
    for name, master, left, bottom, right, top in design["macros"]:
        unit = unit_of(name)
        canvas.box(macro_layers[GREY if unit is None else unit], left, bottom, right, top)
        canvas.outline(outline_layer, left, bottom, right, top, 2.5)
        canvas.text(text_layer, macro_label(name), (left + right) / 2, (bottom + top) / 2, label_height, "centre")

    canvas.outline(outline_layer, die_left, die_bottom, die_right, die_top, 4)
    for left, bottom, right, top in keepouts:
        canvas.outline(outline_layer, left, bottom, right, top, 6)
        canvas.text(text_layer, "keep-out", (left + right) / 2, (bottom + top) / 2, label_height, "centre")

    for members in spares.values():
        for (left, bottom, right, top), _ in members:
            canvas.box(spare_layer, left, bottom, right, top)
        gates = [box for box, flop in members if not flop] or [box for box, _ in members]
        x = sum(left + right for left, _, right, _ in gates) / (2 * len(gates))
        y = sum(bottom + top for _, bottom, _, top in gates) / (2 * len(gates))
        marker(x, y)
        for (left, bottom, right, top), flop in members:
            if flop:
                size = 9.0
                centre_x, centre_y = (left + right) / 2, (bottom + top) / 2
                canvas.box(spare_layer, centre_x - size, centre_y - size, centre_x + size, centre_y + size)

    # Title and legend
    canvas.text(text_layer, args.title, die_left, die_top + 70, 44)
    row_height = 62.0
    swatch = 40.0
    drawn = len(units)
    counts = np.bincount(units, minlength=len(colours))
    entries = [(cell_layers[unit], f"{label}  {counts[unit]:,} ({100 * counts[unit] / drawn:.1f}%)")
               for unit, (label, _, _) in enumerate(UNITS + [(OTHER[0], None, None)])]
    column = die_left + die_width * 0.55
    y = die_bottom - 80
    for layer, label in entries:
        canvas.box(layer, die_left, y - swatch / 2, die_left + swatch, y + swatch / 2)
        canvas.text(text_layer, label, die_left + swatch + 20, y, 30)
        y -= row_height
    last_row = y

    y = die_bottom - 80
    canvas.box(macro_layers[GREY], column, y - swatch / 2, column + 2 * swatch, y + swatch / 2)
    canvas.outline(outline_layer, column, y - swatch / 2, column + 2 * swatch, y + swatch / 2, 2.5)
    canvas.text(text_layer, "SRAM macro, tinted by unit", column + 2 * swatch + 20, y, 30)
    y -= row_height
    marker(column + swatch, y)
    spare_cells = sum(len(members) for members in spares.values())
    canvas.text(text_layer, f"spare cluster  {len(spares)} clusters, {spare_cells:,} cells",
                column + 2 * swatch + 20, y, 30)
    y -= row_height
    canvas.box(spare_layer, column + swatch - 9.0, y - 9.0, column + swatch + 9.0, y + 9.0)
    canvas.text(text_layer, "spare flop, beside a clock leaf", column + 2 * swatch + 20, y, 30)
    y -= row_height
    canvas.outline(outline_layer, column, y - swatch / 2, column + 2 * swatch, y + swatch / 2, 6)
    canvas.text(text_layer, "keep-out", column + 2 * swatch + 20, y, 30)
    y -= row_height
    canvas.text(text_layer, "fill and decap not drawn, wiring off", column, y, 30)

    caption = [
        f"Cells by unit. Registers, clock gates and macros go by their instance name. Every other cell takes the unit",
        f"of most registers and macros within {CONE_LEVELS} cells of its fan-out ({stats['fanout']:,} cells), "
        f"else of its fan-in ({stats['fanin']:,}).",
        f"Grey: {stats['clock']:,} clock buffers and {counts[GREY] - stats['clock']:,} cells with no register "
        f"that near either way. A spare cluster is marked at the mean of its gates and ties, its flop as a square.",
    ]
    y = last_row - 20
    for line in caption:
        canvas.text(text_layer, line, die_left, y, 27)
        y -= 48

    canvas.save(args.out, args.width)


def keepout_boxes(design, scale):
    # Placement blockages also fence the macros' halos, so only those clear of
    # every macro count, together with the routing blockages.
    boxes = set()
    for kind, rects in design["blockages"]:
        for rect in rects:
            box = tuple(value * scale for value in rect)
            if kind == "LAYER" or not any(box[0] < right and left < box[2] and box[1] < top and bottom < box[3]
                                          for _, _, left, bottom, right, top in design["macros"]):
                boxes.add(box)
    return sorted(boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defin", required=True, help="placed or routed DEF")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the same layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--title", help="title line of the picture")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    args = parser.parse_args()
    args.title = args.title or f"kpd floorplan  {args.defin}"

    try:
        for path in [args.defin, args.netlist] + args.lef:
            if not os.path.isfile(path):
                raise InputError(f"{path} is missing")
        masters = read_lef(args.lef)
        design = read_def(args.defin)
        instances, aliases = read_netlist(args.netlist)

        scale = 1.0 / design["dbu"]
        placed = {}
        for name, master, x, y, orient in design["components"]:
            if master not in masters:
                raise InputError(f"{name}: master {master} is in no LEF")
            width, height = masters[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            placed[name] = (master, x * scale, y * scale, x * scale + width, y * scale + height)

        logic = {name for master, name, _ in instances
                 if master in masters and not masters[master]["class"].startswith(NOT_DRAWN)}
        unknown = sorted({master for master, _, _ in instances if master not in masters})
        if unknown:
            raise InputError(f"netlist masters in no LEF: {', '.join(unknown[:5])}")
        in_def = {name for name, (master, *_rest) in placed.items()
                  if not masters[master]["class"].startswith(NOT_DRAWN)}
        missing = sorted(logic - in_def)
        extra = sorted(in_def - logic)
        if missing or extra:
            raise InputError(f"netlist and DEF differ: {len(missing)} instances only in the netlist "
                             f"({', '.join(missing[:3])}), {len(extra)} only in the DEF ({', '.join(extra[:3])})")

        design["macros"] = [(name, master, *box) for name, (master, *box) in placed.items()
                            if masters[master]["class"].startswith("BLOCK")]
        cells = [(name, master, *box) for name, (master, *box) in placed.items() if name in logic]
        keepouts = keepout_boxes(design, scale)
        units, stats = assign_units(cells, instances, masters, aliases)
    except (InputError, OSError, ValueError, UnicodeDecodeError) as error:
        print(f"ERROR floorplan picture: input not read ({error})", file=sys.stderr)
        sys.exit(2)

    spares = defaultdict(list)
    drawn_cells = []
    drawn_units = []
    for cell, unit in zip(cells, units):
        if masters[cell[1]]["class"].startswith("BLOCK"):
            continue
        match = SPARE.match(cell[0])
        if match:
            spares[int(match.group(1))].append((cell[2:], masters[cell[1]].get("clock", False) or "dfrbp" in cell[1]))
        else:
            drawn_cells.append(cell)
            drawn_units.append(unit)
    drawn_units = np.array(drawn_units, dtype=np.int64)

    coloured = int((drawn_units < GREY).sum())
    if coloured == 0:
        print(f"FAIL  floorplan picture: no cell of {args.netlist} could be given a unit", file=sys.stderr)
        sys.exit(1)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    if os.path.exists(args.out):
        os.remove(args.out)
    draw(design, drawn_cells, drawn_units, spares, keepouts, args, stats)
    if not os.path.isfile(args.out) or os.path.getsize(args.out) == 0:
        print(f"FAIL  floorplan picture: {args.out} was not written", file=sys.stderr)
        sys.exit(1)

    counts = np.bincount(drawn_units, minlength=GREY + 1)
    total = len(drawn_units)
    print(f"floorplan picture {args.out}: {total:,} cells, {len(design['macros'])} macros, "
          f"{len(spares)} spare clusters, {len(keepouts)} keep-out boxes")
    print(f"  by name {stats['named']:,}, by fan-out {stats['fanout']:,}, by fan-in {stats['fanin']:,}, "
          f"grey {counts[GREY]:,} ({100 * counts[GREY] / total:.1f}%, {stats['clock']:,} of them clock buffers), "
          f"{stats['edges']:,} driver-load pairs")
    for unit, (label, _, _) in enumerate(UNITS + [(OTHER[0], None, None)]):
        print(f"  {label:40s} {counts[unit]:8,d}  {100 * counts[unit] / total:5.1f}%")


if __name__ == "__main__":
    main()
