#!/usr/bin/env python3
"""Wires of a metal-only ECO: which touched nets keep their old wiring, and the routed nets spliced back."""

import argparse
import json
import re
import sys

ENTRY = re.compile(r"^\s*-\s+(\S+)(.*?);\s*$", re.M | re.S)
POINT = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+(-?\d+))?\s*\)")
VIA = re.compile(r"^VIA(\d)(\d)$")

# Highest metal that the new routes may use, set by --top
ROUTE_TOP = 5


def fail(message):
    sys.exit(f"hold_wires: {message}")


def level(layer):
    match = re.fullmatch(r"M(\d)", layer)
    if not match:
        fail(f"unknown routing layer {layer}")
    return int(match.group(1))


def nets_section(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return start, end


def split_entry(body):
    """Pins and options, then the wiring paths."""
    if "+ ROUTED" not in body:
        return body, []
    head, wiring = body.split("+ ROUTED", 1)
    paths = [path.strip() for path in re.split(r"\bNEW\b", wiring)]
    return head, [path for path in paths if path]


def join_entry(name, head, paths):
    text = f"    - {name}{head.rstrip()}"
    if paths:
        text += "\n      + ROUTED " + "\n      NEW ".join(paths)
    return text + " ;"


class Path:
    """One path of a net's wiring, as the router writes it: a segment, a via or a patch."""

    def __init__(self, text):
        self.text = text
        words = text.split()
        self.layer = words[0]
        self.level = level(self.layer)
        points = []
        last = None
        for match in POINT.finditer(text):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            last = (x, y)
            points.append(last)
        if not points:
            fail(f"a path without points: {text}")
        self.points = points
        tail = text[text.rindex(")") + 1:].split()
        self.via = tail[0] if tail and tail[0] != "RECT" else None
        self.patch = "RECT" in text
        if len(points) > 2 or (len(points) == 2 and (self.via or self.patch)):
            fail(f"a path of an unexpected form: {text}")
        if self.via and not VIA.match(self.via):
            fail(f"unknown via {self.via}")

    def high(self):
        top = int(VIA.match(self.via).group(2)) if self.via else self.level
        return top > ROUTE_TOP

    def nodes(self):
        if self.via:
            low, high = (int(digit) for digit in VIA.match(self.via).groups())
            return [(low, self.points[0]), (high, self.points[0])]
        return [(self.level, point) for point in self.points]


def on_segment(node, path):
    """A node of the same layer inside a straight segment, a T-junction."""
    if path.via or path.patch or len(path.points) != 2 or node[0] != path.level:
        return False
    (x1, y1), (x2, y2) = path.points
    x, y = node[1]
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 == x or y1 == y2 == y)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def on_pin(node, box):
    """A wire end on a pin's layer within the pin's box (x1, y1, x2, y2, metal level)."""
    return node[0] == box[4] and inside(node[1], box)


def prune(paths, lost, kept_pins):
    """Removes the branches to lost pins on the layers that the new routes use, and keeps the rest as it is."""
    def pin_node(node, boxes):
        return any(on_pin(node, box) for box in boxes)

    alive = [True] * len(paths)
    for index, path in enumerate(paths):
        if any(pin_node(node, lost) for node in path.nodes()):
            if path.high():
                fail(f"a wire above M{ROUTE_TOP} reaches a lost pin: {path.text}")
            alive[index] = False
    # A wire that lands on a via or wire above the routing layers stays, so
    # that no held via is left without its landing
    held = {node for path in paths if path.high() for node in path.nodes()}
    changed = True
    while changed:
        changed = False
        degree = {}
        for index, path in enumerate(paths):
            if alive[index] and not path.patch:
                for node in set(path.nodes()):
                    degree[node] = degree.get(node, 0) + 1
        for index, path in enumerate(paths):
            if not alive[index] or path.patch or held & set(path.nodes()):
                continue
            for node in set(path.nodes()):
                joined = degree.get(node, 0) + sum(1 for other, live in zip(paths, alive)
                                                   if live and other is not path and on_segment(node, other))
                if joined <= 1 and not pin_node(node, kept_pins) and not path.high():
                    alive[index] = False
                    changed = True
                    break
    # Patches stay only where a wire still ends
    ends = {node for path, live in zip(paths, alive) if live and not path.patch for node in path.nodes()}
    for index, path in enumerate(paths):
        if path.patch and alive[index] and (path.level, path.points[0]) not in ends:
            alive[index] = False
    return [path for path, live in zip(paths, alive) if live]


def connected(paths, pins):
    """Every pin reached by one connected wire."""
    nodes = {}
    parent = {}

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    def union(a, b):
        parent.setdefault(a, a)
        parent.setdefault(b, b)
        parent[find(a)] = find(b)

    for path in paths:
        if path.patch:
            continue
        points = path.nodes()
        for node in points:
            parent.setdefault(node, node)
        for node in points[1:]:
            union(points[0], node)
    for path in paths:
        for node in list(parent):
            if on_segment(node, path):
                union(node, path.nodes()[0])
    roots = set()
    for box in pins:
        hits = [node for node in parent if on_pin(node, box)]
        if not hits:
            return False
        roots.add(find(hits[0]))
    return len(roots) <= 1


def read_touched(path):
    touched = {}
    current = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "net":
            current = {"name": words[1], "wired": words[2] == "1", "before": {}, "after": {}}
            touched[words[1]] = current
        else:
            inst, pin = words[1], words[2]
            current[words[0]][(inst, pin)] = tuple(int(value) for value in words[3:8])
    return touched


def prepare(args):
    text = open(args.edited).read()
    start, end = nets_section(text)
    touched = read_touched(args.touched)
    plan = {"route": [], "anchor": [], "pruned": [], "kept": []}
    out = []
    last = 0
    for match in ENTRY.finditer(text, start, end):
        name = match.group(1)
        if name not in touched:
            continue
        net = touched[name]
        head, texts = split_entry(match.group(2))
        paths = [Path(path) for path in texts]
        lost = [box for key, box in net["before"].items() if key not in net["after"]]
        gained = [key for key in net["after"] if key not in net["before"]]
        kept = [box for key, box in net["after"].items() if key in net["before"]]
        if not paths or not any(path.high() for path in paths):
            plan["route"].append(name)
            paths = []
        else:
            if lost:
                paths = prune(paths, lost, kept)
                plan["pruned"].append(name)
            if kept and not connected(paths, kept):
                fail(f"{name}: the kept wiring no longer joins the pins that stay")
            if gained:
                gained_boxes = [net["after"][key] for key in gained]
                centre = (sum(box[0] + box[2] for box in gained_boxes) / 2 / len(gained_boxes),
                          sum(box[1] + box[3] for box in gained_boxes) / 2 / len(gained_boxes))
                anchors = sorted((key for key in net["after"] if key in net["before"] and key[0] != "PIN"),
                                 key=lambda key: abs((net["after"][key][0] + net["after"][key][2]) / 2 - centre[0])
                                 + abs((net["after"][key][1] + net["after"][key][3]) / 2 - centre[1]))
                if not anchors:
                    fail(f"{name}: no old pin to join the new ones to")
                plan["anchor"].append({"net": name, "anchors": [list(key) for key in anchors[:4]],
                                       "gained": [list(key) for key in gained]})
            elif not lost:
                plan["kept"].append(name)
        out.append(text[last:match.start()])
        out.append(join_entry(name, head, [path.text for path in paths]))
        last = match.end()
    out.append(text[last:])
    missing = set(touched) - {name for name in plan["route"] + plan["pruned"] + plan["kept"]} \
        - {entry["net"] for entry in plan["anchor"]}
    if missing:
        fail(f"touched nets not in the DEF: {' '.join(sorted(missing))}")
    open(args.out_def, "w").write("".join(out))
    json.dump(plan, open(args.plan, "w"), indent=1)
    with open(args.plan_tcl, "w") as handle:
        handle.write("# Nets of the scratch routing, written by eco/hold_wires.py\n")
        handle.write("set route_nets {\n" + "".join(f"  {{{name}}}\n" for name in plan["route"]) + "}\n")
        handle.write("set anchor_nets {\n")
        for entry in plan["anchor"]:
            pins = " ".join(f"{{{inst} {pin}}}" for inst, pin in entry["gained"])
            anchors = " ".join(f"{{{inst} {pin}}}" for inst, pin in entry["anchors"])
            handle.write(f"  {{{{{entry['net']}}} {{{anchors}}} {{{pins}}}}}\n")
        handle.write("}\n")
    print(f"touched nets: {len(touched)}; rerouted whole on M1 to M{ROUTE_TOP}: {len(plan['route'])}; "
          f"old wiring above M{ROUTE_TOP} kept: {len(plan['anchor']) + len(plan['pruned']) + len(plan['kept'])} "
          f"({len(plan['pruned'])} pruned at lost pins, {len(plan['anchor'])} joined at a pin)")


def splice(args):
    plan = json.load(open(args.plan))
    routed_text = open(args.routed).read()
    start, end = nets_section(routed_text)
    routed = {}
    for match in ENTRY.finditer(routed_text, start, end):
        routed[match.group(1)] = split_entry(match.group(2))[1]
    extra = {}
    for name in plan["route"]:
        if name not in routed:
            fail(f"{name} is not in the routed DEF")
        extra[name] = routed[name]
    for index, entry in enumerate(plan["anchor"]):
        temporary = f"eco_anchor_{index}"
        if temporary not in routed or not routed[temporary]:
            fail(f"{temporary} ({entry['net']}) was not routed")
        extra[entry["net"]] = routed[temporary]
    for name, paths in extra.items():
        for path in paths:
            if Path(path).high():
                fail(f"{name}: a new route above M{ROUTE_TOP}: {path}")
    text = open(args.pruned).read()
    start, end = nets_section(text)
    out = []
    last = 0
    done = set()
    for match in ENTRY.finditer(text, start, end):
        name = match.group(1)
        if name not in extra:
            continue
        head, paths = split_entry(match.group(2))
        if name in plan["route"]:
            paths = []
        out.append(text[last:match.start()])
        out.append(join_entry(name, head, paths + extra[name]))
        last = match.end()
        done.add(name)
    out.append(text[last:])
    if done != set(extra):
        fail(f"nets not spliced: {' '.join(sorted(set(extra) - done))}")
    open(args.out_def, "w").write("".join(out))
    print(f"spliced {len(done)} nets into {args.out_def}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--edited", required=True)
    step.add_argument("--touched", required=True)
    step.add_argument("--out-def", required=True)
    step.add_argument("--plan", required=True)
    step.add_argument("--plan-tcl", required=True)
    step = commands.add_parser("splice")
    step.add_argument("--pruned", required=True)
    step.add_argument("--routed", required=True)
    step.add_argument("--plan", required=True)
    step.add_argument("--out-def", required=True)
    parser.add_argument("--top", type=int, default=ROUTE_TOP, help="highest metal of the new routes")
    args = parser.parse_args()
    globals()["ROUTE_TOP"] = args.top
    prepare(args) if args.command == "prepare" else splice(args)


if __name__ == "__main__":
    main()
