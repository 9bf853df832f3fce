#!/usr/bin/env python3
"""Compare a speed grade's abstract with the base's.

The outline (class, origin, size and the L's OVERLAP polygon) and every pin (name, direction, use, layers and
rectangles) must be equal, so that an SoC can take either grade without a
change to its floorplan. The obstructions may differ, since the grade has
layers of its own; their differences are counted and listed by layer. The
script fails on any difference of outline or pins.

A derivative in another outline is compared with --shapes-only. Every pin
of the base must be there with its direction, use, layers and shapes, and
no pin may be added, but the outline and the pins' places may differ. The
report gives both outlines and, for each edge of the derivative's outline,
its pins by bus with the span that they take along the edge.
"""

import argparse
import collections
import re
import sys

# Coordinates are compared in units of 0.1 nm
SCALE = 10000

# A signal pin counts as on an edge within the abstract's edge band
EDGE_REACH = 2.0


def read_lef(path):
    text = open(path).read()
    match = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if not match:
        raise SystemExit(f"lef compare: no MACRO in {path}")
    name, body = match.groups()
    outline = []
    pins = {}
    obstructions = collections.defaultdict(set)
    lines = body.split("\n")
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        if not line:
            continue
        words = line.split()
        if words[0] == "PIN":
            pin = words[1]
            shapes = []
            layer = None
            while index < len(lines) and lines[index].strip() != f"END {pin}":
                inner = lines[index].strip().split()
                index += 1
                if not inner:
                    continue
                if inner[0] == "LAYER":
                    layer = inner[1]
                elif inner[0] == "RECT":
                    shapes.append((layer, tuple(round(float(v), 4) for v in inner[1:5])))
                elif inner[0] in ("DIRECTION", "USE", "SHAPE"):
                    shapes.append((inner[0], inner[1]))
            index += 1
            pins[pin] = sorted(shapes, key=str)
        elif words[0] == "OBS":
            layer = None
            while index < len(lines) and lines[index].strip() != "END":
                inner = lines[index].strip().split()
                index += 1
                if not inner:
                    continue
                if inner[0] == "LAYER":
                    layer = inner[1]
                elif inner[0] == "RECT":
                    obstructions[layer].add(tuple(round(float(v), 4) for v in inner[1:5]))
                elif inner[0] == "POLYGON":
                    obstructions[layer].add(tuple(inner[1:]))
            index += 1
        else:
            outline.append(line)
    return name, outline, pins, obstructions


def outline_polygon(path, outline, obstructions):
    """Corners of the outline: the OVERLAP polygon, or else the SIZE box."""
    shapes = obstructions.get("OVERLAP", set())
    if len(shapes) > 1:
        raise SystemExit(f"lef compare: {path} has {len(shapes)} OVERLAP shapes, one expected")
    for shape in shapes:
        numbers = [float(value) for value in shape if value != ";"]
        if len(numbers) == 4:
            x0, y0, x1, y1 = numbers
            return [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
        return list(zip(numbers[0::2], numbers[1::2]))
    for line in outline:
        size = re.match(r"SIZE\s+(\S+)\s+BY\s+(\S+)", line)
        if size:
            width, height = float(size[1]), float(size[2])
            return [(0.0, 0.0), (width, 0.0), (width, height), (0.0, height)]
    raise SystemExit(f"lef compare: {path} has neither an OVERLAP polygon nor a SIZE")


def outline_text(corners):
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    return (f"{len(corners)} corners, {max(xs) - min(xs):g} x {max(ys) - min(ys):g} um: "
            + " ".join(f"({x:g} {y:g})" for x, y in corners))


def outline_edges(corners):
    """Each edge with its side (the way its outside faces), fixed coordinate and span."""
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]))
    edges = []
    for (x0, y0), (x1, y1) in zip(corners, corners[1:] + corners[:1]):
        # Outward normal, with the polygon's own winding
        normal = (y1 - y0, x0 - x1) if area > 0 else (y0 - y1, x1 - x0)
        if x0 == x1:
            side = "east" if normal[0] > 0 else "west"
            edges.append((side, "x", x0, min(y0, y1), max(y0, y1)))
        elif y0 == y1:
            side = "north" if normal[1] > 0 else "south"
            edges.append((side, "y", y0, min(x0, x1), max(x0, x1)))
        else:
            raise SystemExit(f"lef compare: outline edge ({x0:g} {y0:g}) to ({x1:g} {y1:g}) is not rectilinear")
    return edges


def pin_geometry(entries):
    """Attributes, place (lower left of the pin), and rectangles relative to that place."""
    attributes = tuple(sorted(entry for entry in entries if not isinstance(entry[1], tuple)))
    rects = [(layer, tuple(round(value * SCALE) for value in box)) for layer, box in entries if isinstance(box, tuple)]
    if not rects:
        return attributes, None, ()
    left = min(box[0] for _, box in rects)
    bottom = min(box[1] for _, box in rects)
    shape = tuple(sorted((layer, box[0] - left, box[1] - bottom, box[2] - left, box[3] - bottom) for layer, box in rects))
    return attributes, (left / SCALE, bottom / SCALE), shape


def shape_text(shape):
    return ", ".join(f"{layer} {(x1 - x0) / SCALE:g} x {(y1 - y0) / SCALE:g}" for layer, x0, y0, x1, y1 in shape) or "no shape"


def strap_widths(shape):
    return sorted({(layer, min(x1 - x0, y1 - y0)) for layer, x0, y0, x1, y1 in shape})


def compare_shapes(args, base, grade):
    base_name, base_outline, base_pins, base_obs = base
    grade_name, grade_outline, grade_pins, grade_obs = grade
    faults = []
    report = [f"{args.grade} against {args.base}, pin shapes only"]
    if base_name != grade_name:
        faults.append(f"macro name {grade_name} against {base_name}")
    base_corners = outline_polygon(args.base, base_outline, base_obs)
    grade_corners = outline_polygon(args.grade, grade_outline, grade_obs)
    base_obs.pop("OVERLAP", None)
    grade_obs.pop("OVERLAP", None)
    report.append(f"base outline: {outline_text(base_corners)}")
    report.append(f"grade outline: {outline_text(grade_corners)}")

    # Pins by name
    # The supply pins are the grid's straps, whose number and length follow
    # the outline, so only their layers and strap widths must match.
    places = {}
    same = 0
    supply = []
    for pin in sorted(set(base_pins) | set(grade_pins)):
        if pin not in grade_pins:
            faults.append(f"pin {pin} only in the base")
            continue
        if pin not in base_pins:
            faults.append(f"pin {pin} only in the grade")
            continue
        base_attributes, _, base_shape = pin_geometry(base_pins[pin])
        grade_attributes, grade_place, grade_shape = pin_geometry(grade_pins[pin])
        if base_attributes != grade_attributes:
            faults.append(f"pin {pin} direction or use differs: base {base_attributes}, grade {grade_attributes}")
            continue
        if ("USE", "POWER") in base_attributes or ("USE", "GROUND") in base_attributes:
            if strap_widths(base_shape) != strap_widths(grade_shape):
                faults.append(f"pin {pin} straps differ: base {strap_widths(base_shape)}, grade {strap_widths(grade_shape)}")
                continue
            widths = ", ".join(f"{layer} {width / SCALE:g} um" for layer, width in strap_widths(grade_shape))
            supply.append(f"  {pin}: {len(base_shape)} straps in the base, {len(grade_shape)} in the grade, {widths} wide")
        elif base_shape != grade_shape:
            faults.append(f"pin {pin} shape differs: base {shape_text(base_shape)}, grade {shape_text(grade_shape)}")
            continue
        elif grade_place is None:
            faults.append(f"pin {pin} has no shape")
            continue
        else:
            places[pin] = (grade_place, grade_shape)
        same += 1
    report.append(f"pins: {len(base_pins)} in the base, {len(grade_pins)} in the grade, {same} of the same shape")
    report += supply

    # Places by edge
    # A pin belongs to the nearest edge that it lies along. One farther
    # than the edge band from every edge cannot be reached from outside.
    edges = outline_edges(grade_corners)
    on_edge = collections.defaultdict(list)
    for pin, ((left, bottom), shape) in places.items():
        right = left + max(x1 for _, _, _, x1, _ in shape) / SCALE
        top = bottom + max(y1 for _, _, _, _, y1 in shape) / SCALE
        best = None
        for edge in edges:
            side, axis, fixed, low, high = edge
            near, far, along = (left, right, (bottom + top) / 2) if axis == "x" else (bottom, top, (left + right) / 2)
            distance = 0.0 if near <= fixed <= far else min(abs(near - fixed), abs(far - fixed))
            if low <= along <= high and (best is None or distance < best[0]):
                best = (distance, edge, along)
        if best is None or best[0] > EDGE_REACH:
            faults.append(f"pin {pin} lies on no edge of the grade's outline ({left:g} {bottom:g})")
            continue
        bus = re.fullmatch(r"(.*)\[(\d+)\]", pin)
        group = bus[1] if bus else pin
        index = int(bus[2]) if bus else None
        layers = " ".join(sorted({layer for layer, *_ in shape}))
        on_edge[best[1]].append((group, index, layers, best[2]))
    report.append("pins by edge of the grade's outline (bus, pins, layers, span along the edge in um)")
    for edge in edges:
        side, axis, fixed, low, high = edge
        entries = on_edge.get(edge, [])
        along = "y" if axis == "x" else "x"
        report.append(f"  {side} edge {axis} = {fixed:g}, {along} {low:g} to {high:g}: {len(entries)} pins")
        groups = collections.defaultdict(list)
        for group, index, layers, position in entries:
            groups[(group, layers)].append((index, position))
        rows = []
        for (group, layers), members in groups.items():
            indices = sorted(index for index, _ in members if index is not None)
            positions = [position for _, position in members]
            if not indices:
                label = group
            elif len(indices) == 1:
                label = f"{group}[{indices[0]}]"
            else:
                label = f"{group}[{indices[0]}:{indices[-1]}]"
            span = (f"{min(positions):g}" if len(positions) == 1
                    else f"{min(positions):g} to {max(positions):g}")
            rows.append((min(positions), f"    {label:24s} {len(members):4d}  {layers:4s} {along} {span}"))
        report += [row for _, row in sorted(rows)]

    report.append("obstructions by layer (rectangles): base, grade")
    for layer in sorted(set(base_obs) | set(grade_obs)):
        report.append(f"  {layer:4s} {len(base_obs.get(layer, set())):7d} {len(grade_obs.get(layer, set())):7d}")
    report += [f"FAIL {fault}" for fault in faults]
    report.append("LEF COMPARE " + ("FAILED" if faults else "PASSED: every pin of the base with its shape, none added"))
    open(args.out, "w").write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--shapes-only", action="store_true",
                        help="a derivative in another outline: pins keep their shapes, not their places")
    args = parser.parse_args()
    if args.shapes_only:
        return compare_shapes(args, read_lef(args.base), read_lef(args.grade))

    base_name, base_outline, base_pins, base_obs = read_lef(args.base)
    grade_name, grade_outline, grade_pins, grade_obs = read_lef(args.grade)
    faults = []
    report = [f"{args.grade} against {args.base}"]
    if base_name != grade_name:
        faults.append(f"macro name {grade_name} against {base_name}")
    # The L's outline is the OVERLAP polygon among the obstructions
    for obs, outline in ((base_obs, base_outline), (grade_obs, grade_outline)):
        outline += [f"OVERLAP {' '.join(map(str, shape))}" for shape in sorted(obs.pop("OVERLAP", set()), key=str)]
    if base_outline != grade_outline:
        for line in sorted(set(base_outline) ^ set(grade_outline)):
            side = "base" if line in base_outline else "grade"
            faults.append(f"outline line only in the {side}: {line}")
    report.append(f"outline: {len(base_outline)} lines, {'equal' if base_outline == grade_outline else 'DIFFERENT'}")
    for pin in sorted(set(base_pins) | set(grade_pins)):
        if pin not in grade_pins:
            faults.append(f"pin {pin} only in the base")
        elif pin not in base_pins:
            faults.append(f"pin {pin} only in the grade")
        elif base_pins[pin] != grade_pins[pin]:
            faults.append(f"pin {pin} differs: base {base_pins[pin]}, grade {grade_pins[pin]}")
    report.append(f"pins: {len(base_pins)} in the base, {len(grade_pins)} in the grade, "
                  f"{sum(1 for p in base_pins if base_pins[p] == grade_pins.get(p))} equal")
    report.append("obstructions by layer (rectangles): base, grade, only in the base, only in the grade")
    for layer in sorted(set(base_obs) | set(grade_obs)):
        base_set = base_obs.get(layer, set())
        grade_set = grade_obs.get(layer, set())
        report.append(f"  {layer:4s} {len(base_set):7d} {len(grade_set):7d} {len(base_set - grade_set):7d} "
                      f"{len(grade_set - base_set):7d}")
    report += [f"FAIL {fault}" for fault in faults]
    report.append("LEF COMPARE " + ("FAILED" if faults else "PASSED: outline and pins equal"))
    open(args.out, "w").write("\n".join(report) + "\n")
    print("\n".join(report[:3] + [line for line in report if line.startswith("  ")] + report[-1 - len(faults):]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
