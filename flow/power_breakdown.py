#!/usr/bin/env python3
"""Power of a layout at the workload, by class and unit, from the tables of
flow/power_breakdown.tcl.

Classes:
  clock tree     buffers and inverters between a clock port and the clock
                 pins (the tree builder's cells and any repair buffer there)
  clock gates    the integrated clock gate cells
  register clock the registers' internal power with only the clock pin
                 moving (pass 2 of the timer's script)
  register data  the rest of the registers' internal power, and their
                 output switching
  combinational  every other standard cell
  RAM macros     the RAM macros, apart, since the kit's abstract views
                 charge the same energy on each clock edge whatever the
                 enable

Units: a register, clock gate or RAM belongs to the unit that its name
starts with (u_lanes, u_apply, ...); the RAM wrappers' read registers are
the unit 'RAM read'. A combinational cell belongs to the unit of the
nearest register, RAM or output port that its output reaches, searched
backwards from all of them at once. A clock tree cell below a clock gate
belongs to that gate's unit, the rest to 'clock root'.

Each register is traced back through the tree's buffers to the clock gate
or port that clocks it, so that registers clocked on every cycle are
counted by unit.

Fails on a missing table, an unparsed line, a register whose clock is not
traced, and on power figures that do not add up to the timer's total.
"""

import argparse
import collections
import json
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
CLASSES = ["clock tree", "clock gates", "register clock", "register data", "combinational", "RAM macros"]


def unit_of(name):
    if name.startswith("spare_"):
        return "spares"
    head = name.split(".", 1)[0]
    if re.match(r"^u_(ce|re|rob)_ram\d$", head):
        return "RAM read"
    if "." not in name:
        return "top"
    return head


def read_tsv(path, columns):
    rows = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"power_breakdown: {error}")
    header = None
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header[: len(columns)] != columns:
                sys.exit(f"power_breakdown: {path} has columns {header}, not {columns}")
            continue
        if len(fields) != len(header):
            sys.exit(f"power_breakdown: {path} line {number} not parsed: {line[:80]}")
        rows.append(dict(zip(header, fields)))
    if not rows:
        sys.exit(f"power_breakdown: {path} has no rows")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--tables", required=True, help="folder of flow/power_breakdown.tcl")
    parser.add_argument("--label", required=True)
    parser.add_argument("--clock-ports", default="core_clk,ring_clk")
    parser.add_argument("--out", required=True, help="report (text); a .json beside it holds the figures")
    args = parser.parse_args()

    instances = read_tsv(f"{args.tables}/instances.tsv",
                         ["instance", "cell", "internal_w", "switching_w", "leakage_w", "clock_pin_internal_w"])
    connections = read_tsv(f"{args.tables}/connections.tsv", ["instance", "pin", "direction", "net"])
    gates = read_tsv(f"{args.tables}/gates.tsv", ["gate", "cell", "clk_density", "enable_duty", "gclk_density"])
    nets_note = open(f"{args.tables}/nets.txt").readline().strip()

    cell = {row["instance"]: row["cell"] for row in instances}
    pins = collections.defaultdict(dict)
    driver = {}
    loads = collections.defaultdict(list)
    for row in connections:
        pins[row["instance"]][row["pin"]] = row["net"]
        if not row["net"]:
            continue
        if row["direction"] == "output":
            driver[row["net"]] = (row["instance"], row["pin"])
        else:
            loads[row["net"]].append((row["instance"], row["pin"]))

    def inputs(name):
        return [net for pin, net in pins[name].items() if net and (name, pin) not in [driver.get(net)]]

    clock_ports = set(args.clock_ports.split(","))

    # Clock network: forward from the clock ports through buffers, inverters and gates
    tree = {}  # tree cell -> the gate above it, or None
    gate_of_net = {port: None for port in clock_ports}
    frontier = list(clock_ports)
    clock_loads = set()
    while frontier:
        net = frontier.pop()
        above = gate_of_net[net]
        for name, pin in loads.get(net, []):
            master = cell.get(name, "")
            if master.startswith("ICG") and pin == "CLK":
                out = pins[name].get("GCLK")
                if out and out not in gate_of_net:
                    gate_of_net[out] = name
                    frontier.append(out)
            elif BUFFER.match(master):
                tree[name] = above
                for out_pin, out in pins[name].items():
                    if driver.get(out) == (name, out_pin) and out not in gate_of_net:
                        gate_of_net[out] = above
                        frontier.append(out)
            else:
                clock_loads.add((name, pin))

    # Clock of each register
    register_clock = {}
    for name, master in cell.items():
        if not SEQUENTIAL.match(master):
            continue
        net = pins[name].get("CLK")
        if net not in gate_of_net:
            sys.exit(f"power_breakdown: register {name} is clocked by {net}, which is not traced to a clock port")
        register_clock[name] = gate_of_net[net]

    # Units of the sinks, then of combinational cells by a backward search
    unit = {}
    for name, master in cell.items():
        if SEQUENTIAL.match(master) or master.startswith("ICG") or master.startswith("fakeram"):
            unit[name] = unit_of(name)
    for name, above in tree.items():
        unit[name] = unit_of(above) if above else "clock root"
    order = collections.deque()
    for name in list(unit):
        if name in tree:
            continue
        for net in inputs(name):
            order.append((net, unit[name]))
    for net, master in driver.items():
        pass
    for name, pin in loads.get("", []):
        pass
    # Output ports: nets with no cell load are read by a port or left open
    for net, (name, pin) in driver.items():
        if net not in loads and name not in unit:
            order.append((net, "ports"))
    while order:
        net, owner = order.popleft()
        source = driver.get(net)
        if not source:
            continue
        name = source[0]
        if name in unit:
            continue
        unit[name] = owner
        for upstream in inputs(name):
            order.append((upstream, owner))
    for name in cell:
        unit.setdefault(name, "unreached")

    # Figures
    table = collections.defaultdict(lambda: collections.defaultdict(float))  # unit -> class -> W
    split = collections.defaultdict(lambda: [0.0, 0.0, 0.0])  # class -> internal, switching, leakage
    total = [0.0, 0.0, 0.0]
    for row in instances:
        name, master = row["instance"], row["cell"]
        internal, switching, leakage = (float(row[key]) for key in ("internal_w", "switching_w", "leakage_w"))
        clock_pin = float(row["clock_pin_internal_w"])
        total[0] += internal
        total[1] += switching
        total[2] += leakage
        owner = unit[name]
        if master.startswith("fakeram"):
            parts = {"RAM macros": (internal, switching, leakage)}
        elif master.startswith("ICG"):
            parts = {"clock gates": (internal, switching, leakage)}
        elif name in tree:
            parts = {"clock tree": (internal, switching, leakage)}
        elif SEQUENTIAL.match(master):
            parts = {"register clock": (clock_pin, 0.0, 0.0),
                     "register data": (internal - clock_pin, switching, leakage)}
        else:
            parts = {"combinational": (internal, switching, leakage)}
        for kind, values in parts.items():
            for index, value in enumerate(values):
                split[kind][index] += value
            table[owner][kind] += sum(values)

    cells_total = sum(sum(split[kind]) for kind in CLASSES if kind != "RAM macros")
    check = sum(total) - sum(sum(values) for values in split.values())
    if abs(check) > 1e-9:
        sys.exit(f"power_breakdown: classes add up to {check * 1e3:.6f} mW less than the total")

    # Clock gates: share of enabled cycles, and the registers below each
    below = collections.Counter(register_clock.values())
    gate_rows = []
    for row in gates:
        clk, gclk = float(row["clk_density"]), float(row["gclk_density"])
        share = gclk / clk if clk else 0.0
        gate_rows.append((row["gate"], share, below.get(row["gate"], 0)))
    ungated = collections.Counter(unit_of(name) for name, above in register_clock.items() if above is None)
    gated = collections.Counter(unit_of(name) for name, above in register_clock.items() if above is not None)
    registers = collections.Counter(unit_of(name) for name in register_clock)
    clock_pin_ungated = collections.defaultdict(float)
    for row in instances:
        if row["instance"] in register_clock and register_clock[row["instance"]] is None:
            clock_pin_ungated[unit_of(row["instance"])] += float(row["clock_pin_internal_w"])

    mw = lambda value: f"{value * 1e3:8.3f}"
    lines = [f"Power at the workload: {args.label}",
             "written by flow/power_breakdown.py from the tables of flow/power_breakdown.tcl (flow/power.mk)", "",
             f"tables: {args.tables}", nets_note, "",
             f"total {sum(total) * 1e3:.3f} mW (internal {total[0] * 1e3:.3f}, switching {total[1] * 1e3:.3f}, "
             f"leakage {total[2] * 1e3:.3f}); standard cells {cells_total * 1e3:.3f} mW, "
             f"RAM macros {sum(split['RAM macros']) * 1e3:.3f} mW (abstract views)", "",
             "By class (mW)", f"{'class':16} {'internal':>8} {'switch':>8} {'leakage':>8} {'total':>8}"]
    for kind in CLASSES:
        internal, switching, leakage = split[kind]
        lines.append(f"{kind:16} {mw(internal)} {mw(switching)} {mw(leakage)} {mw(internal + switching + leakage)}")
    lines.append(f"{'cells':16} {'':8} {'':8} {'':8} {mw(cells_total)}")
    lines += ["", "By unit and class (mW)",
              f"{'unit':12} " + " ".join(f"{kind[:8]:>8}" for kind in CLASSES) + f" {'cells':>8} {'regs':>6} {'ungated':>7}"]
    units = sorted(table, key=lambda key: -sum(v for k, v in table[key].items() if k != "RAM macros"))
    for owner in units:
        cells = sum(v for k, v in table[owner].items() if k != "RAM macros")
        lines.append(f"{owner:12} " + " ".join(mw(table[owner][kind]) for kind in CLASSES)
                     + f" {mw(cells)} {registers.get(owner, 0):6d} {ungated.get(owner, 0):7d}")
    lines += ["", "Registers clocked on every cycle (no clock gate), by unit, with their clock pins' power",
              f"{'unit':12} {'ungated':>7} {'of':>6} {'mW':>8}"]
    for owner in sorted(ungated, key=lambda key: -clock_pin_ungated[key]):
        lines.append(f"{owner:12} {ungated[owner]:7d} {registers[owner]:6d} {mw(clock_pin_ungated[owner])}")
    lines += ["", "Clock gates: share of core clock cycles enabled at the workload, registers below",
              f"{'gate':60} {'enabled':>7} {'regs':>5}"]
    for gate, share, count in sorted(gate_rows, key=lambda row: -row[2] * row[1]):
        lines.append(f"{gate:60} {share:7.1%} {count:5d}")
    open(args.out, "w").write("\n".join(lines) + "\n")

    figures = {
        "label": args.label,
        "total_mw": sum(total) * 1e3,
        "cells_mw": cells_total * 1e3,
        "ram_mw": sum(split["RAM macros"]) * 1e3,
        "classes_mw": {kind: {"internal": split[kind][0] * 1e3, "switching": split[kind][1] * 1e3,
                              "leakage": split[kind][2] * 1e3} for kind in CLASSES},
        "units_mw": {owner: {kind: value * 1e3 for kind, value in table[owner].items()} for owner in table},
        "registers": dict(registers), "ungated": dict(ungated), "gated": dict(gated),
        "gates": {gate: {"enabled": share, "registers": count} for gate, share, count in gate_rows},
    }
    json.dump(figures, open(re.sub(r"\.[^.]*$", "", args.out) + ".json", "w"), indent=1)
    print("\n".join(lines[:20]))


if __name__ == "__main__":
    main()
