#!/usr/bin/env python3
"""Cut the router's abstract of the block to its L-shaped outline."""

import argparse
import re
import sys

import klayout.db as kdb


def read_outline(def_path):
    """The die polygon of a DEF in microns, with the DEF's distance unit."""
    units = None
    with open(def_path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found[1])
            if line.lstrip().startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                break
        else:
            sys.exit(f"{def_path} has no DIEAREA")
    if units is None:
        sys.exit(f"{def_path} gives no distance unit")
    points = list(zip(numbers[0::2], numbers[1::2]))

    # Two points are a rectangle
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    return [(x / units, y / units) for x, y in points]


def read_abstract(lef_path):
    """Lines before the obstructions, the obstructions by layer, and the pins' shapes."""
    with open(lef_path) as handle:
        lines = handle.read().splitlines()

    head = []
    obstructions = {}
    pins = []
    index = 0
    pin = None
    pin_use = None
    layer = None
    while index < len(lines):
        line = lines[index]
        words = line.split()
        if words[:1] == ["OBS"]:
            break
        if words[:1] == ["PIN"]:
            pin, pin_use = words[1], "SIGNAL"
        elif words[:1] == ["USE"] and pin:
            pin_use = words[1]
        elif words[:1] == ["LAYER"] and pin:
            layer = words[1]
        elif words[:1] == ["RECT"] and pin:
            x0, y0, x1, y1 = (float(value) for value in words[-5:-1])
            pins.append((pin, pin_use, layer, (x0, y0, x1, y1)))
        elif words[:1] == ["END"] and pin and words[1:2] == [pin]:
            pin = None
        head.append(line)
        index += 1
    else:
        sys.exit(f"{lef_path} has no OBS section")

    # Obstructions
    # Statements may run over several lines, so the section is read as one
    # stream of words split at the semicolons.
    index += 1
    body = []
    while lines[index].split() != ["END"]:
        body.append(lines[index])
        index += 1
    tail = lines[index + 1:]
    layer = None
    for statement in " ".join(body).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            obstructions.setdefault(layer, [])
        elif words[0] == "RECT":
            numbers = [float(value) for value in words[1:] if re.fullmatch(r"-?[\d.]+", value)]
            x0, y0, x1, y1 = numbers[-4:]
            obstructions[layer].append([(x0, y0), (x1, y0), (x1, y1), (x0, y1)])
        elif words[0] == "POLYGON":
            numbers = [float(value) for value in words[1:] if re.fullmatch(r"-?[\d.]+", value)]
            obstructions[layer].append(list(zip(numbers[0::2], numbers[1::2])))
        else:
            sys.exit(f"{lef_path}: cannot read obstruction statement '{statement.strip()}'")
    return head, obstructions, pins, tail


def box_of(corners, grid):
    x0, y0, x1, y1 = corners
    return kdb.Box(round(x0 * grid), round(y0 * grid), round(x1 * grid), round(y1 * grid))


def region_of(polygons, grid):
    region = kdb.Region()
    for points in polygons:
        region.insert(kdb.Polygon([kdb.Point(round(x * grid), round(y * grid)) for x, y in points]))
    return region.merged()


def rectangles(region):
    boxes = []
    for polygon in region.each_merged():
        for piece in polygon.decompose_trapezoids(kdb.Polygon.TD_htrapezoids):
            if not piece.is_box():
                sys.exit(f"obstruction piece {piece} is not a rectangle: the outline must be rectilinear")
            boxes.append(piece.bbox())
    return sorted(boxes, key=lambda box: (box.left, box.bottom))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract written by the router")
    parser.add_argument("--def", dest="def_file", required=True, help="layout whose DIEAREA is the outline")
    parser.add_argument("--closed", nargs="+", required=True, help="layers closed inside the outline")
    parser.add_argument("--kept", nargs="*", default=[], help="layers whose shapes are kept as drawn")
    parser.add_argument("--edge-detail", type=float, default=2.0,
                        help="microns along every edge where closed layers keep their drawn shapes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    outline = read_outline(args.def_file)
    head, obstructions, pins, tail = read_abstract(args.lef)
    units = [re.search(r"DATABASE\s+MICRONS\s+(\d+)", line) for line in head]
    units = [found for found in units if found]
    if not units:
        sys.exit(f"{args.lef} gives no database unit")
    grid = int(units[0][1])
    shape = region_of([outline], grid)
    inside = shape.sized(-round(args.edge_detail * grid))
    band = shape - inside
    notch = kdb.Region(shape.bbox()) - shape

    # Pins must lie in the outline and reach an edge of it
    edges = shape.edges().extended(1, 1, 1, 1, False)
    misplaced = []
    far = []
    for name, use, layer, corners in pins:
        box = kdb.Region(box_of(corners, grid))
        if not (box & notch).is_empty():
            misplaced.append(name)
        elif use not in ("POWER", "GROUND") and (box.sized(round(args.edge_detail * grid)) & edges).is_empty():
            far.append(name)
    if misplaced:
        sys.exit(f"{len(misplaced)} pins lie in the notch, first {misplaced[0]}")
    if far:
        sys.exit(f"{len(far)} signal pins lie over {args.edge_detail} um from every edge, first {far[0]}")

    # Obstructions inside the outline
    # A closed layer is solid inside, and keeps its drawn shapes along the
    # edges so that the pins can be reached from outside. The router also
    # writes the notch as an obstruction, which is dropped with everything
    # else outside the outline. The pins' own shapes are taken out of the
    # obstructions, which the abstract draws over them.
    pin_shapes = {}
    for name, use, layer, corners in pins:
        pin_shapes.setdefault(layer, kdb.Region()).insert(box_of(corners, grid))
    written = {}
    dropped = []
    for layer in list(obstructions) + [layer for layer in args.closed if layer not in obstructions]:
        drawn = region_of(obstructions.get(layer, []), grid) & shape
        if layer in args.closed:
            kept = inside + (drawn & band)
        elif layer in args.kept:
            kept = drawn
        else:
            dropped.append(layer)
            continue
        written[layer] = rectangles(kept - pin_shapes.get(layer, kdb.Region()))

    text = [line for line in head if not line.startswith("#")]
    text.insert(0, f"# Abstract written by flow/lef_outline.py from {args.lef} and the outline of {args.def_file}")
    text.append("  OBS")
    order = list(args.closed) + [layer for layer in args.kept if layer not in args.closed]
    for layer in order:
        if not written.get(layer):
            continue
        text.append(f"    LAYER {layer} ;")
        for box in written[layer]:
            text.append(f"      RECT {box.left / grid:g} {box.bottom / grid:g} {box.right / grid:g} {box.top / grid:g} ;")

    # Placement outline
    # The OVERLAP layer tells a placer of the top level that only the L is
    # taken, so that the neighbouring macro may sit in the notch. It comes
    # last, because a reader whose technology LEF does not declare OVERLAP
    # (the kit's has it commented out) drops the rest of the section after
    # the unknown layer.
    text.append("    LAYER OVERLAP ;")
    text.append("      POLYGON " + " ".join(f"{x:g} {y:g}" for x, y in outline) + " ;")
    text.append("  END")
    text.extend(tail)
    with open(args.out, "w") as handle:
        handle.write("\n".join(text) + "\n")

    signal_pins = len({name for name, use, _, _ in pins if use not in ("POWER", "GROUND")})
    print(f"outline {len(outline)} corners, bounding box {shape.bbox().width() / grid:g} x {shape.bbox().height() / grid:g} um, "
          f"notch {notch.area() / grid**2:g} um2")
    print(f"{signal_pins} signal pins within {args.edge_detail} um of an edge, none in the notch")
    for layer in order:
        print(f"{layer}: {len(written.get(layer, []))} rectangles")
    if dropped:
        print(f"layers left out: {' '.join(sorted(dropped))}")


if __name__ == "__main__":
    main()
