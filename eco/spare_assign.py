#!/usr/bin/env python3
"""Places each gate of a mapped patch on the nearest free spare of its function."""

import argparse
import json
import re
import sys

SPARE = re.compile(r"spare_(\d+)_")
MASTER = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")

# The mapping needs an inverter and a NAND or NOR, so these are never barred
BASE_FUNCTIONS = {"INVx1", "NAND2x1", "NOR2x1"}


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))
    outline = [(float(x) / units, float(y) / units) for x, y in corners]
    places = {}
    masters = {}
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section, re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        masters[name] = master
        places[name] = (float(place.group(1)) / units, float(place.group(2)) / units)
    nets = {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section, re.M | re.S):
        name, rest = match.groups()
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
    return masters, places, nets, outline


def read_sizes(paths):
    """Width and height of every macro in the LEF files, in um."""
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def outline_edges(outline):
    """The die's edges, as segments. Two corners stand for a rectangle."""
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    return [(outline[i], outline[(i + 1) % len(outline)]) for i in range(len(outline))]


def edge_distance(box, edges):
    """Smallest distance from a box to an edge of the die."""
    x0, y0, x1, y1 = box
    best = float("inf")
    for (ax, ay), (bx, by) in edges:
        dx = max(0.0, min(ax, bx) - x1, x0 - max(ax, bx))
        dy = max(0.0, min(ay, by) - y1, y0 - max(ay, by))
        best = min(best, (dx * dx + dy * dy) ** 0.5)
    return best


def def_name(name):
    # DEF escapes brackets in names; the netlists and the database do not
    return name.replace("\\[", "[").replace("\\]", "]")


def read_patch(path):
    text = open(path).read()
    gates = []
    for match in re.finditer(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = dict(re.findall(r"\.(\w+)\(\s*([^)\s]*)\s*\)", body))
        gates.append((name, master, pins))
    assigns = dict((left, right) for left, right in
                   re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M))
    outputs = re.findall(r"^\s*output\s+(\S+)\s*;", text, re.M)
    return gates, assigns, outputs


def trace_chains(nets, pin_net, masters):
    """Scan chains from each scan_in port to its scan_out, through buffers and inverters."""
    def next_stage(net):
        # The scan path may share a buffer with functional loads, so search
        # the buffer and inverter stages breadth first for the next SI
        frontier = [net]
        for _ in range(8):
            following = []
            for current in frontier:
                for inst, pin in nets[current]:
                    if inst == "PIN" and pin.startswith("scan_out"):
                        return None
                    if inst != "PIN" and pin == "SI" and masters[inst].startswith("SDF"):
                        return inst
                    if inst != "PIN" and pin == "A" and re.match(r"(BUF|INV|CKINV|HB)", masters[inst]):
                        following.append(pin_net[(inst, "Y")])
            frontier = following
        raise ValueError(f"no scan path from net {net}")

    chains = []
    index = 0
    while ("PIN", f"scan_in[{index}]") in pin_net:
        chain = []
        flop = next_stage(pin_net[("PIN", f"scan_in[{index}]")])
        while flop is not None:
            chain.append(flop)
            flop = next_stage(pin_net[(flop, "QN")])
        chains.append(chain)
        index += 1
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--patch", required=True, help="folder with patch_mapped.v and patch.json")
    parser.add_argument("--prefix", default="eco_trial")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--pairs", help="file for the spare flops taken by new registers and the registers' names")
    parser.add_argument("--reach", type=float, default=25.0)
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files that give the spares' sizes")
    parser.add_argument("--edge-keep", type=float, default=0.0,
                        help="um from the die's edges in which no spare is taken, so that the abstract's "
                             "drawn edge band stays as released (needs --lef)")
    parser.add_argument("--final", action="store_true",
                        help="the last round: report short functions but take the result")
    args = parser.parse_args()

    masters, places, nets, outline = read_def(args.def_path)
    masters = {def_name(name): master for name, master in masters.items()}
    places = {def_name(name): place for name, place in places.items()}
    nets = {def_name(name): [(def_name(inst), pin) for inst, pin in pins] for name, pins in nets.items()}
    record = json.load(open(f"{args.patch}/patch.json"))
    gates, assigns, outputs = read_patch(f"{args.patch}/patch_mapped.v")
    problems = list(record.get("problems", []))

    # Free spares by function, ties excluded. No spare is taken from an
    # island with a cell within the edge keep: the abstract keeps every drawn
    # shape near the die's edges, and an island's spares share its tie net,
    # so a spare taken anywhere in such an island changes wires there.
    sizes = read_sizes(args.lef) if args.edge_keep > 0 else {}
    edges = outline_edges(outline)
    kept_off = {}
    if args.edge_keep > 0:
        for name, master in masters.items():
            island = SPARE.match(name)
            if not island:
                continue
            if master not in sizes:
                problems.append(f"spare {name}: no size for {master} in the LEF files")
                continue
            x, y = places[name]
            width, height = sizes[master]
            if edge_distance((x, y, x + width, y + height), edges) < args.edge_keep:
                kept_off[island.group(1)] = kept_off.get(island.group(1), 0) + 1
    free = {}
    for name, master in masters.items():
        match = MASTER.match(master)
        if SPARE.match(name) and match and not master.startswith("TIELO") \
                and SPARE.match(name).group(1) not in kept_off:
            free.setdefault(match.group(1), []).append(name)
    if args.edge_keep > 0:
        print(f"islands with cells within {args.edge_keep} um of the die's edges, not taken: "
              f"{' '.join(sorted(kept_off)) or 'none'}")

    # Nets of the patch: input ports are old nets, the rest are new
    net_of = {}
    for port, entry in record["inputs"].items():
        if "net" in entry:
            if entry["net"] not in nets:
                problems.append(f"input {port}: old net {entry['net']} is not in the layout")
            net_of[port] = entry["net"]
        else:
            net_of[port] = f"{args.prefix}_{port}"
    for _, _, pins in gates:
        for wire in pins.values():
            if wire and wire not in net_of:
                net_of[wire] = f"{args.prefix}_{wire.strip('_')}"
    for left, right in assigns.items():
        net_of[left] = net_of.get(right, right)

    def driver_place(net):
        for inst, pin in nets.get(net, []):
            if inst != "PIN" and inst in places and not SPARE.match(inst):
                return places[inst]
        return None

    # New registers go on spare flops nearest the registers that share their clock
    edits = []
    spare_of = {}
    new_registers = {}
    for port, entry in record["outputs"].items():
        if "new_register" not in entry:
            continue
        neighbour = entry["clock"]["neighbour"]
        anchor = places.get(neighbour)
        if anchor is None:
            problems.append(f"new register {entry['new_register']}: neighbour {neighbour} not in the layout")
            continue
        candidates = sorted(free.get("SDFHx1", []), key=lambda s: abs(places[s][0] - anchor[0]) + abs(places[s][1] - anchor[1]))
        if not candidates:
            problems.append(f"new register {entry['new_register']}: no spare flop left")
            continue
        spare = candidates[0]
        free["SDFHx1"].remove(spare)
        new_registers[entry["new_register"]] = spare
        edits.append(("connect", spare, "CLK", entry["clock"]["leaf_net"]))
        edits.append(("connect", spare, "D", net_of.get(port, f"{args.prefix}_{port}")))
        spare_of[entry["new_register"]] = spare
    for port, entry in record["inputs"].items():
        if "new_register" in entry and entry["new_register"] in new_registers:
            edits.append(("connect", new_registers[entry["new_register"]], entry.get("pin", "QN"), net_of[port]))

    # Scan: each spare flop taken joins the chain of its clock ahead of the
    # chain's flop nearest to it, so full scan holds
    pin_net = {pin: net for net, pins in nets.items() for pin in pins}
    chains = trace_chains(nets, pin_net, masters)
    chain_of = {flop: index for index, chain in enumerate(chains) for flop in chain}
    stitched = []
    for port, entry in record["outputs"].items():
        if "new_register" not in entry or entry["new_register"] not in new_registers:
            continue
        spare = new_registers[entry["new_register"]]
        neighbour = entry["clock"]["neighbour"]
        if neighbour not in chain_of:
            problems.append(f"new register {entry['new_register']}: its clock neighbour {neighbour} is on no scan chain")
            continue
        chain = chains[chain_of[neighbour]]
        following = min((flop for flop in chain if not SPARE.match(flop) or flop in new_registers.values()),
                        key=lambda flop: abs(places[flop][0] - places[spare][0]) + abs(places[flop][1] - places[spare][1]))
        output = next(net for kind, inst, pin, net in edits if inst == spare and pin == "QN")
        edits.append(("connect", spare, "SI", pin_net[(following, "SI")]))
        edits.append(("connect", spare, "SE", pin_net[(following, "SE")]))
        edits.append(("connect", following, "SI", output))
        chain.insert(chain.index(following), spare)
        stitched.append((spare, chain_of[neighbour], following, len(chain)))

    # Gates in order from the inputs, each on the free spare nearest the
    # places that it connects to
    placed_net = {}
    for port, entry in record["inputs"].items():
        where = places.get(new_registers.get(entry.get("new_register"))) if "new_register" in entry else driver_place(net_of[port])
        if where:
            placed_net[port] = where
    loads = {}
    for port, entry in record["outputs"].items():
        if "register" in entry and entry["register"] in places:
            loads.setdefault(port, []).append(places[entry["register"]])
        elif "new_register" in entry and entry["new_register"] in new_registers:
            loads.setdefault(port, []).append(places[new_registers[entry["new_register"]]])
    for rewire in record.get("rewires", []):
        if "port" in rewire and rewire["instance"] in places:
            loads.setdefault(rewire["port"], []).append(places[rewire["instance"]])

    def distance(spare, point):
        return abs(places[spare][0] - point[0]) + abs(places[spare][1] - point[1])

    def gate_points(pins, position):
        points = [position[wire] for pin, wire in pins.items() if pin != "Y" and wire in position]
        return points + loads.get(pins.get("Y"), [])

    def centre(points):
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    remaining = list(gates)
    order = []
    choice = {}
    while remaining:
        ready = [gate for gate in remaining
                 if all(wire in placed_net for pin, wire in gate[2].items() if pin != "Y" and wire)]
        if not ready:
            ready = remaining[:1]
        for gate in ready:
            remaining.remove(gate)
            name, master, pins = gate
            function = MASTER.match(master).group(1)
            points = gate_points(pins, placed_net)
            if not points:
                problems.append(f"gate {name}: no placed neighbour")
                continue
            anchor = centre(points)
            candidates = free.get(function, [])
            if not candidates:
                problems.append(f"gate {name}: no free spare {function}")
                continue
            spare = min(candidates, key=lambda s: distance(s, anchor))
            candidates.remove(spare)
            choice[name] = spare
            order.append(gate)
            if "Y" in pins:
                placed_net[pins["Y"]] = places[spare]

    position = dict(placed_net)
    for gate in order:
        if "Y" in gate[2]:
            position[gate[2]["Y"]] = places[choice[gate[0]]]
    short = {}
    distances = []
    detours = []
    assignment = []
    for name, master, pins in order:
        function = MASTER.match(master).group(1)
        spare = choice[name]
        points = gate_points(pins, position)
        reach = max(distance(spare, p) for p in points)
        detour = distance(spare, centre(points))
        distances.append(reach)
        detours.append(detour)
        overshoot = detour - args.reach
        if overshoot > 0 and function not in BASE_FUNCTIONS:
            short[function] = max(short.get(function, 0.0), overshoot)
        assignment.append((name, master, spare, masters[spare], reach, detour))
        for pin, wire in pins.items():
            if wire:
                edits.append(("connect", spare, pin, net_of[wire]))

    def output_net(port):
        if port in assigns and assigns[port] in record["inputs"]:
            return record["inputs"][assigns[port]]["net"]
        return net_of.get(port, f"{args.prefix}_{port}")

    # Changed registers take their new next state
    for port, entry in record["outputs"].items():
        if "register" in entry:
            edits.append(("connect", entry["register"], entry.get("pin", "D"), output_net(port)))
        elif "new_register" not in entry and "function" not in entry:
            problems.append(f"output {port}: only registers and rewired pins are supported, not {entry}")

    # Old gates that keep their logic with one pin rewired
    rewired = []
    for rewire in record.get("rewires", []):
        if rewire["instance"] not in masters:
            problems.append(f"rewire of {rewire['instance']}/{rewire['pin']}: no such instance in the layout")
            continue
        net = rewire["net"] if "net" in rewire else output_net(rewire["port"])
        edits.append(("connect", rewire["instance"], rewire["pin"], net))
        rewired.append((rewire["instance"], rewire["pin"], net))

    new_nets = sorted({edit[3] for edit in edits if edit[3] not in nets})
    with open(args.edits, "w") as handle:
        handle.write("# Metal-only edits, written by eco/spare_assign.py\n")
        handle.write("set eco_new_nets {\n" + "".join(f"  {{{net}}}\n" for net in new_nets) + "}\n")
        handle.write("set eco_edits {\n")
        for kind, inst, pin, net in edits:
            handle.write(f"  {{{kind} {{{inst}}} {pin} {{{net}}}}}\n")
        handle.write("}\n")

    for name, master, spare, spare_master, reach, detour in assignment:
        print(f"gate {name:6s} {master:22s} -> {spare:28s} {spare_master:22s} {detour:6.1f} um from its place, "
              f"{reach:6.1f} um to its farthest pin")
    for register, spare in new_registers.items():
        print(f"register {register} -> {spare} ({masters[spare]})")
    if args.pairs:
        with open(args.pairs, "w") as handle:
            handle.writelines(f"{spare} {register}\n" for register, spare in new_registers.items())
    for instance, pin, net in rewired:
        print(f"rewire {instance}/{pin} -> {net}")
    for spare, chain, following, length in stitched:
        print(f"scan: {spare} joins chain {chain} ahead of {following}, which now has {length} flops")
    print(f"patch gates: {len(assignment)}, new registers: {len(new_registers)}, rewired pins: {len(rewired)}, "
          f"new nets: {len(new_nets)}, edits: {len(edits)}")
    # A gate's place is the centre of the pins that it connects to. A pin
    # can be far from that centre whatever spare is taken, so the limit is
    # held to the detour from it.
    if distances:
        print(f"largest distance from a spare to a pin that it connects: {max(distances):.1f} um")
        print(f"largest detour: {max(detours):.1f} um")
    if detours and max(detours) > 3 * args.reach and (args.final or not short):
        problems.append(f"a spare is {max(detours):.1f} um from where its gate belongs")
    for problem in problems:
        print(f"FAIL {problem}")
    if short:
        print("short: " + max(short, key=short.get))
    return 1 if problems else 3 if short and not args.final else 0


if __name__ == "__main__":
    sys.exit(main())
