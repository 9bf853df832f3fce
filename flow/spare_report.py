#!/usr/bin/env python3
"""Spare-cell islands of a placed or routed DEF, held to the spare plan."""

import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def read_plan(path):
    plan = {"cells": []}
    for line in open(path):
        line = line.split("#")[0].split()
        if not line:
            continue
        if line[0] == "cell":
            plan["cells"].append((line[1], int(line[2])))
        else:
            plan[line[0]] = float(line[1])
    return plan


def read_lefs(paths):
    sizes = {}
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, directions


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [(float(x) / units, float(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                  re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    components = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
        if not place:
            raise SystemExit(f"spare report: component {name} is not placed")
        components[name] = (master, float(place.group(2)) / units, float(place.group(3)) / units,
                            place.group(4))
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section, re.M | re.S):
        name, rest = match.groups()
        head = rest.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return die, components, nets


def inside_polygon(x, y, polygon):
    # Rectilinear outline given by its corners; points on an edge count as inside
    if len(polygon) == 2:
        (x0, y0), (x1, y1) = polygon
        polygon = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    inside = False
    for (ax, ay), (bx, by) in zip(polygon, polygon[1:] + polygon[:1]):
        if ax == bx and min(ay, by) <= y <= max(ay, by) and x == ax:
            return True
        if ay == by and min(ax, bx) <= x <= max(ax, bx) and y == ay:
            return True
        if (ay > y) != (by > y) and x < ax + (y - ay) * (bx - ax) / (by - ay):
            inside = not inside
    return inside


def clear_of_edges(x0, y0, x1, y1, keep, polygon):
    # The box grown by keep lies inside the rectilinear outline: its corners
    # inside, and no corner of the outline strictly inside it
    if len(polygon) == 2:
        (ax, ay), (bx, by) = polygon
        polygon = [(ax, ay), (bx, ay), (bx, by), (ax, by)]
    x0, y0, x1, y1 = x0 - keep, y0 - keep, x1 + keep, y1 + keep
    if not all(inside_polygon(cx, cy, polygon) for cx, cy in ((x0, y0), (x1, y0), (x0, y1), (x1, y1))):
        return False
    return not any(x0 < px < x1 and y0 < py < y1 for px, py in polygon)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--allow-used", action="store_true",
                        help="after a metal-only fix: list spares in use instead of failing on them")
    args = parser.parse_args()

    plan = read_plan(args.plan)
    sizes, directions = read_lefs(args.lef)
    die, components, nets = read_def(args.def_path)
    faults = []

    # Pins of each instance and the driver of each net
    pin_net = {}
    net_driver = {}
    net_loads = collections.Counter()
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            pin_net[(inst, pin)] = net
            master = components.get(inst, (None,))[0]
            direction = directions.get(master, {}).get(pin)
            if direction == "OUTPUT":
                net_driver[net] = inst
            elif direction == "INPUT":
                net_loads[net] += 1

    # Islands and their cells
    islands = collections.defaultdict(list)
    for name, entry in components.items():
        match = re.match(r"spare_(\d+)_", name)
        if match:
            islands[int(match.group(1))].append((name,) + entry)
    if not islands:
        raise SystemExit("spare report: FAIL, no spare cells in the layout")
    wanted = collections.Counter({master: count for master, count in plan["cells"]})
    halo = plan.get("halo", 1.08)
    edge_keep = plan.get("edge_keep")
    rams = [(x, y, x + sizes[m][0], y + sizes[m][1])
            for m, x, y, _ in components.values() if m.startswith("fakeram")]

    used = []
    complete = {}
    for index, cells in sorted(islands.items()):
        mix = collections.Counter(cell[1] for cell in cells)
        island_faults = []
        if mix != wanted:
            missing = wanted - mix
            extra = mix - wanted
            island_faults.append(f"mix differs (missing {dict(missing)}, extra {dict(extra)})")
        for name, master, x, y, orient in cells:
            width, height = sizes[master]
            corners = [(x, y), (x + width, y), (x, y + height), (x + width, y + height)]
            if not all(inside_polygon(cx, cy, die) for cx, cy in corners):
                island_faults.append(f"{name} outside the outline")
            elif edge_keep is not None and not clear_of_edges(x, y, x + width, y + height, edge_keep, die):
                island_faults.append(f"{name} within {edge_keep:.1f} um of the die's edge")
            for rx0, ry0, rx1, ry1 in rams:
                if x < rx1 + halo and x + width > rx0 - halo and y < ry1 + halo and y + height > ry0 - halo:
                    island_faults.append(f"{name} in a RAM halo")
            tie_net = f"spare_{index:02d}_tielo"
            for pin, direction in directions[master].items():
                net = pin_net.get((name, pin))
                if direction == "INPUT":
                    if master.startswith("SDF") and pin == "CLK":
                        if net is None:
                            island_faults.append(f"{name}/CLK open")
                    elif net != tie_net:
                        used.append(f"{name}/{pin} on {net}")
                elif direction == "OUTPUT" and net is not None and net_loads[net] > 0 and not master.startswith("TIE"):
                    used.append(f"{name}/{pin} drives {net}")
        xs = [cell[2] for cell in cells] + [cell[2] + sizes[cell[1]][0] for cell in cells]
        ys = [cell[3] for cell in cells] + [cell[3] + sizes[cell[1]][1] for cell in cells]
        centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        in_use = any(entry.startswith(f"spare_{index:02d}_") for entry in used)
        if not island_faults and not in_use:
            complete[index] = centre
        faults += [f"island {index:02d}: {text}" for text in island_faults]
        print(f"island {index:02d} at {centre[0]:7.2f} {centre[1]:7.2f}  {len(cells):3d} cells"
              f"{'  in use' if in_use else ''}{'  INCOMPLETE' if island_faults else ''}")

    if used and not args.allow_used:
        faults += [f"spare in use: {entry}" for entry in used]
    for entry in used:
        print(f"in use: {entry}")

    # Reach from every logic cell
    spare_count = sum(len(cells) for cells in islands.values())
    logic = [(name, x + sizes[m][0] / 2, y + sizes[m][1] / 2)
             for name, (m, x, y, _) in components.items()
             if not name.startswith("spare_") and not PHYSICAL.match(m) and not m.startswith("fakeram")]
    if not complete:
        raise SystemExit("spare report: FAIL, no complete island")
    far_name, far_distance = None, -1.0
    for name, x, y in logic:
        distance = min(abs(x - cx) + abs(y - cy) for cx, cy in complete.values())
        if distance > far_distance:
            far_name, far_distance = name, distance
    if far_distance > plan["reach"] and not args.allow_used:
        faults.append(f"{far_name} is {far_distance:.1f} um from the nearest complete island "
                      f"(reach {plan['reach']:.1f} um)")

    print()
    print("master                       per island   total")
    totals = collections.Counter(cell[1] for cells in islands.values() for cell in cells)
    for master, count in plan["cells"]:
        print(f"{master:28s} {count:10d} {totals[master]:7d}")
    placed = len(logic) + spare_count
    print()
    print(f"islands: {len(islands)}, complete: {len(complete)}")
    print(f"spare cells: {spare_count} ({100.0 * spare_count / placed:.2f}% of {placed} placed cells)")
    print(f"largest distance from a logic cell to a complete island: {far_distance:.1f} um ({far_name})")
    for fault in faults:
        print(f"FAIL {fault}")
    print("SPARE REPORT " + ("FAILED" if faults else "PASSED"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
