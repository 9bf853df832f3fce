#!/usr/bin/env python3
"""Compare a speed grade's abstract with the base's.

The outline (class, origin, size and the L's OVERLAP polygon) and every pin (name, direction, use, layers and
rectangles) must be equal, so that an SoC can take either grade without a
change to its floorplan. The obstructions may differ, since the grade has
layers of its own; their differences are counted and listed by layer. The
script fails on any difference of outline or pins.
"""

import argparse
import collections
import re
import sys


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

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
