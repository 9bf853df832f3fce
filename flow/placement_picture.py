#!/usr/bin/env python3
"""Placement picture of a routed DEF: outline, RAMs, cells by unit and pins."""

import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

RAM_MASTERS = ("fakeram_256x128", "fakeram_256x64", "fakeram7_256x256")
LEFT_OUT_NAMES = ("FILLER_", "TAP_", "PHY_EDGE_")
LEFT_OUT_MASTERS = ("DECAP", "FILLER", "TAPCELL")

# Units, in legend order
UNITS = [
    ("u_lanes", "u_lanes", 0x1F77B4),
    ("u_idft", "u_idft", 0xFF7F0E),
    ("u_ldl", "u_ldl", 0x2CA02C),
    ("u_apply", "u_apply", 0xD62728),
    ("u_norm", "u_norm", 0x9467BD),
    ("u_rob", "u_rob", 0x8C564B),
    ("u_ce_ingest", "u_ce_ingest", 0xE377C2),
    ("u_re_ingest", "u_re_ingest", 0x17BECF),
    ("u_seq", "u_seq", 0xBCBD22),
    ("u_framer", "u_framer", 0x3B3EAC),
    ("u_ring", "u_ring", 0xF2B701),
    ("u_cfg_sync", "u_cfg_sync", 0x6B1E5A),
    ("ram_read", "u_*_ram* read data", 0x54D6A0),
    ("reset_sync", "u_core_reset, u_ring_reset", 0x000000),
]
RAM_WRAPPER = re.compile(r"u_(re|ce|rob)_ram\d+")
RESET_SYNCHRONIZERS = ("u_core_reset", "u_ring_reset")

# Cells drawn without a unit colour
CLOCK_TREE = re.compile(r"clkbuf_|clkload|ram_clock_buffer_")
SPARES = re.compile(r"spare_\d+_")
BUFFERS = re.compile(r"hold\d|rebuffer\d|load_slew\d|input\d|output\d|split\d"
                     r"|scan_en_tree_|test_mode_tree_|scan_out_buffer_")
NEUTRAL = [
    ("clock", "clock tree buffers", 0x505050),
    ("buffer", "hold and repair buffers", 0xA0A0A0),
    ("none", "no unit found", 0xD8D8D8),
    ("spare", "spare cell islands (drawn 1 um larger)", 0xE000E0),
]

# Pin groups, first match wins
PIN_GROUPS = [
    ("clock", re.compile(r"(core|ring)_(clk|rst_n)$"), "clocks and resets", 0x000000),
    ("re", re.compile(r"re_"), "re_*  RE input", 0x00A0A0),
    ("ring", re.compile(r"ring_"), "ring_*, ring_node_id", 0x2E9B22),
    ("scan", re.compile(r"scan_|test_mode$"), "scan_*, test_mode", 0x8E44AD),
    ("ce", re.compile(r"ce_"), "ce_*  channel estimates", 0xD6006F),
    ("out", re.compile(r"out_"), "out_*  output", 0xE06000),
]

# Nets wider than this (clock leaves, resets, scan enable) say nothing about
# the unit of a gate, so they are left out of the vote.
VOTE_FANOUT_LIMIT = 48
VOTE_ROUNDS = 30

TITLE_PX = 16
BODY_PX = 13
SMALL_PX = 10
TEXT_COLOUR = "#202020"

# Sans stroke font of the viewer. Its capitals stand about 1.1 text sizes
# tall, and its characters average under 0.85 text sizes wide.
TEXT_FONT = 2
CAP_HEIGHT = 1.1
CHAR_WIDTH = 0.85


def fail(message):
    sys.exit(f"placement_picture: {message}")


# LEF sizes
def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return sizes


# DEF
POINT = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED|COVER)"
                       r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(N|S|E|W|FN|FS|FE|FW)\s*;")
PIN_PLACEMENT = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\S+\s*;?")
PIN_ATTRIBUTE = re.compile(r"\+\s+(PORT|SPECIAL|LAYER|DIRECTION|USE)\b.*")
CONNECTION = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
NET_HEADER_END = re.compile(r"\s\+\s|;")


def net_cells(header):
    connections = NET_HEADER_END.split(header)[0]
    return [cell for cell in CONNECTION.findall(connections) if cell != "PIN"]


def read_def(path):
    design = None
    microns = None
    die = None
    components = []
    pins = []
    nets = []
    declared = {}
    section = None
    pin = None
    header = None

    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            if not text:
                continue

            if section is None:
                words = text.split()
                if words[0] == "DESIGN":
                    design = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    microns = int(words[3])
                elif words[0] == "DIEAREA":
                    die = [(int(x), int(y)) for x, y in POINT.findall(text)]
                    if len(die) == 2:
                        (x0, y0), (x1, y1) = die
                        die = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                continue

            if text == "END " + section:
                if header is not None:
                    fail(f"{path}:{number}: net {header.split()[1]} has no end")
                section = None
                continue

            if section == "COMPONENTS":
                match = COMPONENT.fullmatch(text)
                if not match:
                    fail(f"{path}:{number}: unparsed COMPONENTS line: {text}")
                name, master, x, y, orient = match.groups()
                components.append((name, master, int(x), int(y), orient))

            elif section == "PINS":
                words = text.split()
                if words[0] == "-" and words[2:4] == ["+", "NET"]:
                    pin = {"name": words[1], "use": "SIGNAL", "at": None}
                    pins.append(pin)
                elif pin is not None and PIN_PLACEMENT.fullmatch(text):
                    x, y = PIN_PLACEMENT.fullmatch(text).groups()
                    pin["at"] = (int(x), int(y))
                elif pin is None or not PIN_ATTRIBUTE.fullmatch(text):
                    fail(f"{path}:{number}: unparsed PINS line: {text}")
                if "USE" in words:
                    pin["use"] = words[words.index("USE") + 1]

            elif section == "NETS":
                if header is not None and not text.startswith("("):
                    nets.append(net_cells(header))
                    header = None
                if text.startswith("- "):
                    header = text
                elif header is not None:
                    header += " " + text
                if header is not None and NET_HEADER_END.search(header):
                    nets.append(net_cells(header))
                    header = None

    if die is None or len(die) < 4:
        fail(f"{path}: no DIEAREA")
    if microns is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    for section, entries in (("COMPONENTS", components), ("PINS", pins), ("NETS", nets)):
        if section not in declared:
            fail(f"{path}: no {section} section")
        if declared[section] != len(entries):
            fail(f"{path}: {section} declares {declared[section]} entries, {len(entries)} were read")
    for pin in pins:
        if pin["at"] is None:
            fail(f"{path}: pin {pin['name']} is not placed")
    return design, microns, die, components, pins, nets


# Units by name, then by connectivity
def unit_of_name(name):
    if not name.startswith("u_") or "." not in name:
        return None
    top = name.split(".", 1)[0]
    if RAM_WRAPPER.fullmatch(top):
        return "ram_read"
    if top in RESET_SYNCHRONIZERS:
        return "reset_sync"
    return top


def attribute_units(cells, nets):
    index = {name: number for number, (name, _) in enumerate(cells)}
    unit = [unit_of_name(name) for name, _ in cells]
    known = {key for key, _, _ in UNITS}
    for name, _ in cells:
        top = unit_of_name(name)
        if top and top not in known:
            fail(f"cell {name} belongs to {top}, which has no colour")

    # Clock tree cells would tie every flop of a leaf together
    voting = [kind not in ("clock", "spare") for _, kind in cells]
    neighbours = [[] for _ in cells]
    for members in nets:
        members = [index[name] for name in members if name in index and voting[index[name]]]
        if 2 <= len(members) <= VOTE_FANOUT_LIMIT:
            for number in members:
                neighbours[number].append(members)

    # Each round sees only the units known at its start, so the result does
    # not depend on the order of the cells.
    rank = {key: position for position, (key, _, _) in enumerate(UNITS)}
    rounds = 0
    while rounds < VOTE_ROUNDS:
        rounds += 1
        found = {}
        for number, value in enumerate(unit):
            if value or not voting[number]:
                continue
            votes = collections.Counter()
            for members in neighbours[number]:
                for other in members:
                    if unit[other]:
                        votes[unit[other]] += 1
            if votes:
                best = max(votes.values())
                found[number] = min((key for key, count in votes.items() if count == best), key=rank.get)
        if not found:
            break
        for number, value in found.items():
            unit[number] = value
    return unit, rounds


# Geometry
def oriented_box(x, y, size, orient):
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.DBox(x, y, x + width, y + height)


def clockwise(points):
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    return area < 0


def edges(points):
    return list(zip(points, points[1:] + points[:1]))


# Edges inside the bounding box are the notch's
def edge_names(points):
    sign = -1 if clockwise(points) else 1
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    names = []
    for (x0, y0), (x1, y1) in edges(points):
        normal = (sign * (y1 - y0), -sign * (x1 - x0))
        if x0 == x1:
            outer = x0 in (min(xs), max(xs))
            compass = "west" if normal[0] < 0 else "east"
        else:
            outer = y0 in (min(ys), max(ys))
            compass = "south" if normal[1] < 0 else "north"
        names.append(compass if outer else "notch edge")
    return names


def nearest_edge(points, x, y):
    best = None
    for number, ((x0, y0), (x1, y1)) in enumerate(edges(points)):
        dx, dy = x1 - x0, y1 - y0
        t = max(0.0, min(1.0, ((x - x0) * dx + (y - y0) * dy) / (dx * dx + dy * dy)))
        foot = (x0 + t * dx, y0 + t * dy)
        distance = (x - foot[0]) ** 2 + (y - foot[1]) ** 2
        if best is None or distance < best[0]:
            length = (dx * dx + dy * dy) ** 0.5
            best = (distance, foot, (dx / length, dy / length), number)
    return best[1:]


class Canvas:
    def __init__(self, scale):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("placement")
        self.scale = scale
        self.styles = []

    def um(self, pixels):
        return pixels / self.scale

    def layer(self, fill, frame=None, width=1):
        number = len(self.styles)
        index = self.layout.layer(db.LayerInfo(number, 0))
        self.styles.append((number, fill, fill if frame is None else frame, width))
        return self.top.shapes(index)

    def text(self, shapes, string, x, y, height_px, rotate=False, centre=False):
        rotation = db.DTrans.R90 if rotate else db.DTrans.R0
        label = db.DText(string, db.DTrans(rotation, db.DVector(x, y)))
        label.font = TEXT_FONT
        label.size = self.um(height_px) / CAP_HEIGHT
        if centre:
            label.halign = db.HAlign.HAlignCenter
            label.valign = db.VAlign.VAlignCenter
        shapes.insert(label)

    def text_width(self, string, height_px):
        return CHAR_WIDTH * len(string) * self.um(height_px) / CAP_HEIGHT

    def render(self, path, view_box, width_px, height_px):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("grid-show-ruler", "false")
        view.set_config("text-lazy-rendering", "false")
        view.set_config("text-color", TEXT_COLOUR)
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()

        # Later layers are drawn on top
        for number, fill, frame, width in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = fill
            node.frame_color = frame
            node.width = width
            node.dither_pattern = 0
            view.insert_layer(view.end_layers(), node)
        view.save_image_with_options(path, width_px, height_px, 0, 2, 0, view_box, False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--layout", default="the recovered layout", help="what the title calls the layout")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    design, microns, die, components, pins, nets = read_def(args.def_path)
    die = [(x / microns, y / microns) for x, y in die]

    # Cells and RAMs
    rams = []
    cells = []
    boxes = []
    for name, master, x, y, orient in components:
        if name.startswith(LEFT_OUT_NAMES) or master.startswith(LEFT_OUT_MASTERS):
            continue
        if master not in sizes:
            fail(f"no LEF gives the size of {master} ({name})")
        box = oriented_box(x / microns, y / microns, sizes[master], orient)
        if master in RAM_MASTERS:
            rams.append((name, master, box))
            continue
        if CLOCK_TREE.match(name):
            kind = "clock"
        elif SPARES.match(name):
            kind = "spare"
        elif BUFFERS.match(name):
            kind = "buffer"
        else:
            kind = "logic"
        cells.append((name, kind))
        boxes.append(box)
    if not rams:
        fail(f"{args.def_path}: no RAM macros ({', '.join(RAM_MASTERS)})")

    unit, rounds = attribute_units(cells, nets)

    # Frame
    outline = db.DPolygon([db.DPoint(x, y) for x, y in die])
    die_box = outline.bbox()
    margin_px = 40
    canvas = Canvas((args.width - 2 * margin_px) / die_box.width())
    um = canvas.um
    left = die_box.left - um(margin_px)
    right = die_box.right + um(margin_px)

    # Layers, bottom to top
    die_fill = canvas.layer(0xEEEBE2)
    cell_layers = {key: canvas.layer(colour) for key, _, colour in UNITS + NEUTRAL}
    ram_layer = canvas.layer(0xFFFFFF, 0x202020, 2)
    die_frame = canvas.layer(0x202020)
    pin_layers = {key: canvas.layer(colour) for key, _, _, colour in PIN_GROUPS}

    # The viewer marks every text origin with a dot in the frame colour, so
    # text goes on a white layer and takes its colour from the view.
    ink = canvas.layer(0xFFFFFF)

    # Outline and notch
    die_fill.insert(outline)
    die_region = db.Region(outline.to_itype(canvas.layout.dbu))
    die_frame.insert(die_region.sized(int(um(2) / canvas.layout.dbu)) - die_region)
    notch = db.Region(die_box.to_itype(canvas.layout.dbu)) - die_region
    for piece in notch.each():
        box = piece.bbox().to_dtype(canvas.layout.dbu)
        label = f"notch {box.width():.2f} x {box.height():.2f} um"
        canvas.text(ink, label, box.center().x, box.center().y, BODY_PX, centre=True)

    # Cells
    drawn = collections.Counter()
    for (name, kind), value, box in zip(cells, unit, boxes):
        key = value or "none" if kind == "logic" else kind
        drawn[key] += 1
        if kind == "spare":
            box = box.enlarged(um(1), um(1))
        cell_layers[key].insert(box)

    # RAMs
    for name, master, box in rams:
        ram_layer.insert(box)
        wrapper = name.split(".", 1)[0]
        centre = box.center()
        if box.height() > box.width():
            canvas.text(ink, wrapper, centre.x - um(5), centre.y, BODY_PX, rotate=True, centre=True)
            canvas.text(ink, master, centre.x + um(9), centre.y, SMALL_PX, rotate=True, centre=True)
        else:
            canvas.text(ink, wrapper, centre.x, centre.y + um(8), BODY_PX, centre=True)
            canvas.text(ink, master, centre.x, centre.y - um(8), SMALL_PX, centre=True)

    # Pins
    pin_edges = collections.defaultdict(collections.Counter)
    names = edge_names(die)
    outward_sign = -1 if clockwise(die) else 1
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        group = next((key for key, pattern, _, _ in PIN_GROUPS if pattern.match(pin["name"])), None)
        if group is None:
            fail(f"pin {pin['name']} is in no pin group")
        (px, py), (ax, ay), edge = nearest_edge(die, pin["at"][0] / microns, pin["at"][1] / microns)
        pin_edges[group][names[edge]] += 1
        nx, ny = outward_sign * ay, -outward_sign * ax
        half = um(2) if group == "clock" else um(1)
        reach = um(15) if group == "clock" else um(9)
        corners = [(px - ax * half, py - ay * half),
                   (px + ax * half, py + ay * half),
                   (px + ax * half + nx * reach, py + ay * half + ny * reach),
                   (px - ax * half + nx * reach, py - ay * half + ny * reach)]
        pin_layers[group].insert(db.DPolygon([db.DPoint(x, y) for x, y in corners]))

    # Title
    # A long title goes onto further lines, so that it never runs past the
    # picture's right edge. Lines break after a comma where they can.
    title = f"{design}: placement of {args.layout}, die {die_box.width():.2f} x {die_box.height():.2f} um"
    width_um = right - left - um(16)
    title_lines = []
    for part in re.split(r"(?<=,) ", title):
        joined = f"{title_lines[-1]} {part}" if title_lines else part
        if title_lines and canvas.text_width(joined, TITLE_PX) <= width_um:
            title_lines[-1] = joined
            continue
        title_lines.append("")
        for word in part.split():
            line = f"{title_lines[-1]} {word}".strip()
            if title_lines[-1] and canvas.text_width(line, TITLE_PX) > width_um:
                title_lines.append(word)
            else:
                title_lines[-1] = line
    title_base = die_box.top + um(24)
    for line in reversed(title_lines):
        canvas.text(ink, line, left + um(8), title_base, TITLE_PX)
        title_base += um(TITLE_PX + 8)
    view_top = title_base - um(TITLE_PX + 8) + um(TITLE_PX + 14)

    # Legend
    row = um(20)
    swatch = um(12)

    def legend(heading, entries, top):
        canvas.text(ink, heading, left + um(8), top - um(BODY_PX), BODY_PX)
        top -= row + um(4)
        widths = [swatch + um(8) + canvas.text_width(label, BODY_PX) + um(24) for _, label in entries]
        for columns in range(len(entries), 0, -1):
            rows = -(-len(entries) // columns)
            starts = [max(widths[first:first + rows]) for first in range(0, len(entries), rows)]
            if sum(starts) <= right - left - um(16):
                break
        for position, (layer, label) in enumerate(entries):
            x = left + um(8) + sum(starts[:position // rows])
            base = top - (position % rows) * row - um(BODY_PX)
            layer.insert(db.DBox(x, base, x + swatch, base + um(BODY_PX)))
            canvas.text(ink, label, x + swatch + um(8), base, BODY_PX)
        return top - rows * row - um(8)

    unit_entries = [(cell_layers[key], label) for key, label, _ in UNITS + NEUTRAL if drawn[key]]
    unit_entries.append((ram_layer, "RAM macros (u_*_ram*.u_macro)"))
    pin_entries = [(pin_layers[key], f"{label} ({', '.join(name for name, _ in pin_edges[key].most_common())})")
                   for key, _, label, _ in PIN_GROUPS if pin_edges[key]]
    bottom = legend("Standard cells by unit", unit_entries, die_box.bottom - um(24))
    bottom = legend("Pins by interface", pin_entries, bottom)

    view_box = db.DBox(left, bottom, right, view_top)
    height_px = int(round(view_box.height() * canvas.scale))
    canvas.render(args.out, view_box, args.width, height_px)

    # Report
    named = collections.Counter(unit_of_name(name) for name, _ in cells)
    buffered = collections.Counter(value for (_, kind), value in zip(cells, unit) if kind == "buffer")
    pin_total = sum(sum(counts.values()) for counts in pin_edges.values())
    print(f"{design}: {len(cells)} cells, {len(rams)} RAMs, {pin_total} pins, units settled after {rounds} rounds")
    print(f"  {'unit':12s} {'by name':>8s} {'by nets':>8s} {'drawn':>8s} {'buffers':>8s}")
    for key, _, _ in UNITS:
        print(f"  {key:12s} {named[key]:8d} {drawn[key] - named[key]:8d} {drawn[key]:8d} {buffered[key]:8d}")
    for key, label, _ in NEUTRAL:
        print(f"  {key:12s} {'':8s} {'':8s} {drawn[key]:8d}  {label}")
    print(f"  hold and repair buffers left without a unit: {buffered[None]}")
    print(f"wrote {args.out}, {args.width} x {height_px} px")


if __name__ == "__main__":
    main()
