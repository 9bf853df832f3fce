#!/usr/bin/env python3
"""Which of sign-off's DRC windows a routing change touches, and which runs drew them."""

import argparse
import collections
import glob
import json
import math
import os
import re
import sys
import time
from multiprocessing import Pool

import klayout.db as db

FINDING = 1
UNUSABLE = 2

# Sign-off cuts the die into equal windows of about 10 um
WINDOW_TARGET = 10.0

# Changed wires and vias are taken as their path points. The boxes grow by
# 0.2 um to take in the wire width and the via's metal.
WIRE_MARGIN = 0.2

# A window file holds the shapes near its window whole, so long wires and
# whole cells run far past it. Routing vias stay within about 0.8 um of the
# window (release 1.2 runs), so they place the file: the window must hold
# their bounding box once grown by this reach, and exactly one may do so.
VIA_REACH = 1.0

THREADS = 4


def stop(message):
    print(f"drc_cover: {message}")
    sys.exit(UNUSABLE)


# DEF
def read_def(path):
    if not os.path.isfile(path):
        stop(f"{path}: no such file")
    units = None
    die = None
    nets = {}
    special = []
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] in ("NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "SPECIALNETS":
                special.append(" ".join(words))
                continue
            statement.extend(words)
            if words[-1] == ";":
                if statement[0] != "-" or len(statement) < 2:
                    stop(f"{path}: net statement not understood: {' '.join(statement[:8])}")
                nets[statement[1]] = statement
                statement = []
    if units is None or die is None or not nets:
        stop(f"{path}: no UNITS, DIEAREA or NETS")
    return units, die, nets, special


def wiring(statement):
    """Wires, vias and patches of one net, each as (layer or via, box in DEF units)."""
    found = []
    layer = None
    point = None
    index = 0
    in_route = False
    while index < len(statement):
        word = statement[index]
        if word == "+" and index + 1 < len(statement):
            if in_route and statement[index + 1] == "SHAPE":
                index += 3
                continue
            in_route = statement[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD")
            if in_route:
                layer = statement[index + 2]
                point = None
                index += 3
                continue
            index += 2
            continue
        if not in_route or word == ";":
            index += 1
            continue
        if word == "NEW":
            layer = statement[index + 1]
            point = None
            index += 2
        elif word == "(":
            close = statement.index(")", index)
            values = statement[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None:
                box = (min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y))
                found.append((layer, box))
            point = (x, y)
            index = close + 1
        elif word == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in statement[index + 2:index + 6])
            box = (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)
            found.append((layer, box))
            index += 7
        elif word == "VIRTUAL":
            point = (int(statement[index + 2]), int(statement[index + 3]))
            index += 5
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            index += 2
        elif word == "TAPER":
            index += 1
        elif word in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
            index += 1
        else:
            # Past a via the path goes on in the via's other metal, which
            # only the LEF names, so the via names it here
            found.append((word, point + point))
            layer = f"{layer}>{word}"
            index += 1
    return found


# Windows
class Grid:
    def __init__(self, die, units):
        self.left = die[0] / units
        self.bottom = die[1] / units
        width = (die[2] - die[0]) / units
        height = (die[3] - die[1]) / units
        self.columns = math.ceil(width / WINDOW_TARGET - 1e-9)
        self.rows = math.ceil(height / WINDOW_TARGET - 1e-9)
        self.width = width / self.columns
        self.height = height / self.rows

    def box(self, window):
        column, row = window
        return (self.left + column * self.width, self.bottom + row * self.height,
                self.left + (column + 1) * self.width, self.bottom + (row + 1) * self.height)

    def touching(self, box):
        """Windows whose inside a box (um) overlaps."""
        first = max(0, math.floor((box[0] - self.left) / self.width))
        last = min(self.columns - 1, math.ceil((box[2] - self.left) / self.width) - 1)
        low = max(0, math.floor((box[1] - self.bottom) / self.height))
        high = min(self.rows - 1, math.ceil((box[3] - self.bottom) / self.height) - 1)
        return [(column, row) for column in range(first, last + 1) for row in range(low, high + 1)]

    def holding(self, box, reach):
        """Windows that hold a box (um) once grown by reach."""
        found = []
        for window in self.touching((box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)):
            left, bottom, right, top = self.box(window)
            if left - reach <= box[0] and bottom - reach <= box[1] and box[2] <= right + reach and box[3] <= top + reach:
                found.append(window)
        return found


def window_name(window):
    return f"{window[0]},{window[1]}"


def box_text(box):
    return f"({box[0]:.3f},{box[1]:.3f};{box[2]:.3f},{box[3]:.3f})"


# Layers of the kit's map
# V0 lies inside the standard cells, which the window files hold whole, so
# only the routing vias above it place a file.
def kit_layers(path):
    if not os.path.isfile(path):
        stop(f"{path}: no such technology file")
    technology = db.Technology()
    technology.load(path)
    options = technology.load_layout_options
    config = options.lefdef_config
    names = {}
    for line in config.layer_map.to_string().splitlines():
        match = re.fullmatch(r"'?([^':]+?)'?\s*:\s*(\d+)/(\d+)", line.strip())
        if match:
            names[match.group(1)] = (int(match.group(2)), int(match.group(3)))
    vias = [key for name, key in names.items() if re.fullmatch(r"V[1-9]\d*", name)]
    outline = names.get(config.cell_outline_layer)
    if not vias or outline is None:
        stop(f"{path}: no routing via layers or no outline layer {config.cell_outline_layer} in the layer map")
    return vias, outline


def window_file(task):
    path, vias, outline = task
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        return path, None, None, f"cannot read ({error})"
    top = layout.top_cell()
    extent = db.Box()
    fingerprint = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        if key == outline:
            continue
        box = top.bbox(index)
        if key in vias:
            extent += box
        if not box.empty():
            fingerprint.append((key, top.shapes(index).size(), str(box)))
    if extent.empty():
        return path, None, tuple(sorted(fingerprint)), None
    extent = extent.to_dtype(layout.dbu)
    return path, (extent.left, extent.bottom, extent.right, extent.top), tuple(sorted(fingerprint)), None


def run_seed(run, report):
    def search(node):
        if isinstance(node, dict):
            for key, value in node.items():
                if key == "seed" and isinstance(value, (int, str)):
                    return str(value)
                found = search(value)
                if found:
                    return found
        elif isinstance(node, list):
            for value in node:
                found = search(value)
                if found:
                    return found
        return None

    name = os.path.basename(os.path.normpath(run))
    return search(report) or (name if name.isdigit() else "default")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="DEF of the released layout")
    parser.add_argument("--new", required=True, help="DEF of the changed layout")
    parser.add_argument("--runs", nargs="+", required=True, help="output folders of sign-off runs with drc results")
    parser.add_argument("--layers", required=True, help="the kit's KLayout technology (.lyt)")
    parser.add_argument("--out", help="copy of the report")
    args = parser.parse_args()
    start = time.time()
    report = []
    findings = []

    # Changed nets
    units, die, nets_base, special_base = read_def(args.base)
    units_new, die_new, nets_new, special_new = read_def(args.new)
    if (units, die) != (units_new, die_new):
        stop(f"units or die area differ: {units} {die} and {units_new} {die_new}")
    grid = Grid(die, units)
    added = sorted(set(nets_new) - set(nets_base))
    removed = sorted(set(nets_base) - set(nets_new))
    rewired = sorted(name for name in set(nets_base) & set(nets_new) if nets_base[name] != nets_new[name])

    # Geometry of the changed nets
    # The wiring of every changed net is pooled by layer and merged before
    # the old and the new are compared, so a wire that a spare's new net
    # took over in place, or that the router split at other points, is no
    # change. Wires are taken as their centre lines, vias as their points.
    pools = ({}, {})
    owners = collections.defaultdict(list)
    for name in added + removed + rewired:
        for pool, nets in zip(pools, (nets_base, nets_new)):
            for layer, box in wiring(nets.get(name, [])):
                shape = db.Box(*box).enlarged(1, 1)
                pool.setdefault(layer, db.Region()).insert(shape)
                owners[layer].append((shape, name))
    touched = collections.defaultdict(set)
    extent = None
    places = 0
    for layer in sorted(set(pools[0]) | set(pools[1])):
        xor = pools[0].get(layer, db.Region()) ^ pools[1].get(layer, db.Region())
        for polygon in xor.each():
            box = polygon.bbox()
            names = {name for shape, name in owners[layer] if shape.touches(box)}
            box = (box.left / units - WIRE_MARGIN, box.bottom / units - WIRE_MARGIN,
                   box.right / units + WIRE_MARGIN, box.top / units + WIRE_MARGIN)
            extent = box if extent is None else (min(extent[0], box[0]), min(extent[1], box[1]),
                                                 max(extent[2], box[2]), max(extent[3], box[3]))
            places += 1
            for window in grid.touching(box):
                touched[window] |= names

    report.append(f"base: {args.base}")
    report.append(f"new:  {args.new}")
    report.append(f"die: {box_text([value / units for value in die])} um, {grid.columns} x {grid.rows} windows "
                  f"of {grid.width:.3f} x {grid.height:.3f} um")
    report.append(f"nets: {len(nets_base)} in base, {len(nets_new)} in new; {len(added)} added, {len(removed)} removed, "
                  f"{len(rewired)} rewired")
    report.append(f"changed geometry: {places} places, within {box_text(extent) if extent else '-'} um")
    if special_base != special_new:
        report.append("special nets differ, and their windows are not listed here")
        findings.append("special nets")

    # Runs
    vias, outline = kit_layers(args.layers)
    drawn = collections.defaultdict(list)
    fingerprints = {}
    run_lines = []
    unplaced = []
    with Pool(THREADS) as pool:
        for run in args.runs:
            label = os.path.basename(os.path.normpath(run))
            path = os.path.join(run, "report.json")
            try:
                content = json.load(open(path))
                notes = content["checks"]["drc"]["notes"]
            except (OSError, KeyError, TypeError, ValueError) as error:
                stop(f"{path}: no drc results ({error})")
            match = re.search(r"ran on (\d+) of the die's (\d+) windows", " ".join(note for note in notes if "windows" in note))
            if not match:
                stop(f"{path}: no note on the windows drawn")
            if int(match.group(2)) != grid.columns * grid.rows:
                stop(f"{run}: the die has {match.group(2)} windows by its report, {grid.columns * grid.rows} by the grid here")
            paths = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
            if len(paths) != int(match.group(1)):
                stop(f"{run}: {len(paths)} window files for {match.group(1)} windows")
            seed = run_seed(run, content)
            seen = {}
            for path, box, fingerprint, error in pool.map(window_file, [(path, vias, outline) for path in paths]):
                if error:
                    stop(f"{path}: {error}")
                if box is None:
                    unplaced.append(os.path.relpath(path, os.path.dirname(os.path.normpath(run))))
                    continue
                windows = grid.holding(box, VIA_REACH)
                if len(windows) != 1:
                    # A few vias on a window's edge may fit its neighbour
                    # too; such a file is counted as drawing nothing, which
                    # can only leave a window undrawn, never draw one
                    unplaced.append(f"{os.path.relpath(path, os.path.dirname(os.path.normpath(run)))} "
                                    f"(vias fit {len(windows)} windows)")
                    continue
                window = windows[0]
                if window in seen:
                    stop(f"{path} and {seen[window]} both place on window {window_name(window)}")
                seen[window] = path
                if fingerprints.setdefault(fingerprint, window) != window:
                    stop(f"{path}: the same shapes were placed on windows {window_name(fingerprints[fingerprint])} "
                         f"and {window_name(window)}")
                drawn[window].append(label if seed == "default" else seed)
            run_lines.append(f"{label:28} {seed:>8} {len(paths):8} {len(seen):7}")

    report.append("")
    report.append(f"{'Run':28} {'Seed':>8} {'Windows':>8} {'Placed':>7}")
    report.extend(run_lines)
    report.append(f"different windows drawn in all: {len(drawn)} of {grid.columns * grid.rows}")
    if unplaced:
        report.append(f"window files with no routing via, or whose vias fit more than one window, "
                      f"counted as drawing nothing: {' '.join(unplaced)}")

    # Windows over the change
    report.append("")
    report.append(f"{'Window':8} {'Box (um)':34} {'Nets':>5}  {'Changed nets':40} Drawn by")
    missing = []
    for window in sorted(touched):
        names = sorted(touched[window])
        shown = " ".join(names[:3]) + (" ..." if len(names) > 3 else "")
        runs = " ".join(drawn.get(window, [])) or "-"
        report.append(f"{window_name(window):8} {box_text(grid.box(window)):34} {len(names):5}  {shown:40} {runs}")
        if window not in drawn:
            missing.append(window_name(window))
    report.append("")
    report.append(f"windows touched by the change: {len(touched)}, drawn: {len(touched) - len(missing)}, "
                  f"not drawn: {' '.join(missing) or 'none'}")
    if missing:
        findings.append("windows not drawn")
    report.append(f"result: {'FAIL (' + ', '.join(findings) + ')' if findings else 'PASS'}, {time.time() - start:.0f} s")

    text = "\n".join(report) + "\n"
    print(text, end="")
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as out:
            out.write(text)
    sys.exit(FINDING if findings else 0)


if __name__ == "__main__":
    main()
