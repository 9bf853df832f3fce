#!/usr/bin/env python3
"""Scan chains of a gate-level netlist: extra cell models for simulation, and the chains traced pin by pin."""

import argparse
import gzip
import json
import re
import sys
from pathlib import Path


def read_text(path):
    if str(path).endswith(".gz"):
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return Path(path).read_text()


# Liberty

LIBERTY_ITEM = re.compile(
    r'^\s*(cell|pin|pg_pin|bus|ff|latch|statetable)\s*\(\s*"?([^")]*)"?\s*\)'
    r'|^\s*(direction|function|next_state|clocked_on|clock_gating_integrated_cell'
    r'|clock_gate_clock_pin|clock_gate_enable_pin|clock_gate_test_pin|clock_gate_out_pin)'
    r'\s*:\s*"?([^";]*)"?\s*;',
    re.M,
)


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.ff = None
        self.latch = False
        self.gating = None
        self.kind = "logic"
        self.invert = False

    def inputs(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get("direction") == "input"]

    def outputs(self):
        return [pin for pin, attributes in self.pins.items() if attributes.get("direction") == "output"]

    def pin_with(self, attribute):
        found = [pin for pin, attributes in self.pins.items() if attributes.get(attribute) == "true"]
        return found[0] if len(found) == 1 else None


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        group = None
        for match in LIBERTY_ITEM.finditer(read_text(path)):
            kind, name, attribute, value = match.groups()
            if kind == "cell":
                cell = cells.setdefault(name, Cell(name))
                group = None
            elif cell is None:
                continue
            elif kind == "pin":
                group = cell.pins.setdefault(name, {})
            elif kind == "ff":
                cell.ff = {"vars": [part.strip() for part in name.split(",")]}
                group = cell.ff
            elif kind == "latch":
                cell.latch = True
                group = None
            elif kind in ("pg_pin", "bus", "statetable"):
                group = None
            elif attribute == "clock_gating_integrated_cell":
                cell.gating = value.strip()
            elif group is not None:
                group[attribute] = value.strip()
    for cell in cells.values():
        classify(cell)
    return cells


# Boolean functions in Liberty syntax

def tokens(text):
    return re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)


class Expression:
    def __init__(self, text):
        self.items = tokens(text)
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def evaluate(self, values):
        self.position = 0
        self.values = values
        result = self.parse_or()
        if self.peek() is not None:
            raise ValueError(f"unexpected '{self.peek()}'")
        return result

    def parse_or(self):
        result = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            result = self.parse_and() | result
        return result

    def parse_and(self):
        result = self.parse_xor()
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.take()
            result = self.parse_xor() & result
        return result

    def parse_xor(self):
        result = self.parse_unary()
        while self.peek() == "^":
            self.take()
            result = self.parse_unary() ^ result
        return result

    def parse_unary(self):
        item = self.take()
        if item == "!":
            result = 1 - self.parse_unary()
        elif item == "(":
            result = self.parse_or()
            if self.take() != ")":
                raise ValueError("missing ')'")
        elif item in ("0", "1"):
            result = int(item)
        elif item is not None and (item[0].isalpha() or item[0] == "_"):
            result = self.values[item]
        else:
            raise ValueError(f"unexpected '{item}'")
        while self.peek() == "'":
            self.take()
            result = 1 - result
        return result


def evaluate(text, values):
    return Expression(text).evaluate(values)


def classify(cell):
    inputs = cell.inputs()
    outputs = cell.outputs()

    # Buffers and inverters: one input, one output, output A or !A
    if len(inputs) == 1 and len(outputs) == 1 and cell.ff is None and not cell.latch:
        function = cell.pins[outputs[0]].get("function")
        if function:
            low = evaluate(function, {inputs[0]: 0})
            high = evaluate(function, {inputs[0]: 1})
            if (low, high) == (0, 1):
                cell.kind = "buffer"
            elif (low, high) == (1, 0):
                cell.kind = "buffer"
                cell.invert = True
        return

    if cell.gating:
        cell.kind = "gate"
        return

    if cell.ff is None:
        return
    cell.kind = "flop"
    clocked_on = cell.ff.get("clocked_on", "")
    clock = [name for name in tokens(clocked_on) if name[0].isalpha()]
    cell.clock = clock[0] if len(clock) == 1 else None
    cell.falling = cell.clock is not None and evaluate(clocked_on, {cell.clock: 0}) == 1
    if "SI" not in cell.pins or "SE" not in cell.pins:
        return

    # Scan flops: stored value and output as functions of SI with SE high
    state, state_bar = (cell.ff["vars"] + [None, None])[:2]
    next_state = cell.ff.get("next_state", "")
    free = [name for name in set(tokens(next_state)) if name[0].isalpha() and name not in ("SE", "SI")]
    stored = {}
    for scan_in in (0, 1):
        seen = set()
        for mask in range(1 << len(free)):
            values = {name: (mask >> k) & 1 for k, name in enumerate(free)}
            values.update(SE=1, SI=scan_in)
            seen.add(evaluate(next_state, values))
        if len(seen) != 1:
            return
        stored[scan_in] = seen.pop()
    for pin in outputs:
        function = cell.pins[pin].get("function", "")
        if not function:
            continue
        low = evaluate(function, {state: stored[0], state_bar: 1 - stored[0]})
        high = evaluate(function, {state: stored[1], state_bar: 1 - stored[1]})
        if low != high:
            cell.kind = "scan"
            cell.output = pin
            cell.invert = low == 1
            return


# Models that Yosys does not build from Liberty

def write_models(cells, lef_paths, out_dir):
    out_dir.mkdir(parents=True, exist_ok=True)
    lines = ["// Generated by checks/scan_chains.py from the kit's Liberty files, do not edit", ""]
    for cell in sorted(cells.values(), key=lambda cell: cell.name):
        if cell.kind != "gate":
            continue
        clock = cell.pin_with("clock_gate_clock_pin")
        enable = cell.pin_with("clock_gate_enable_pin")
        test = cell.pin_with("clock_gate_test_pin")
        gated = cell.pin_with("clock_gate_out_pin")
        if cell.gating != "latch_posedge_precontrol" or None in (clock, enable, test, gated):
            sys.exit(f"scan-shift: no model for clock gate {cell.name} ({cell.gating})")
        lines += [
            f"module {cell.name} ({gated}, {enable}, {test}, {clock});",
            f"  output {gated};",
            f"  input {enable};",
            f"  input {test};",
            f"  input {clock};",
            "  reg latched;",
            "  always @* begin",
            f"    if (!{clock}) latched = {enable} | {test};",
            "  end",
            f"  assign {gated} = {clock} & latched;",
            "endmodule",
            "",
        ]
    (out_dir / "clock_gates.v").write_text("\n".join(lines))

    # Fill, tap and decap cells have a LEF view only
    lines = ["// Generated by checks/scan_chains.py from the kit's LEF files, do not edit", ""]
    for path in lef_paths:
        text = read_text(path)
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
            if macro in cells:
                continue
            pins = re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S)
            if any(not re.search(r"USE\s+(POWER|GROUND)", pin_body) for _, pin_body in pins):
                continue
            names = [name for name, _ in pins]
            lines.append(f"module {macro} ({', '.join(names)});")
            lines += [f"  inout {name};" for name in names]
            lines += ["endmodule", ""]
    (out_dir / "physical.v").write_text("\n".join(lines))


# Netlist

class Netlist:
    def __init__(self, path, top, cells):
        design = json.loads(Path(path).read_text())
        if top not in design["modules"]:
            sys.exit(f"scan-shift: no module {top} in {path}")
        module = design["modules"][top]
        self.cells = cells
        self.instances = module["cells"]
        self.names = {}
        for hidden in (0, 1):
            for name, net in module["netnames"].items():
                if net.get("hide_name", 0) != hidden:
                    continue
                for index, bit in enumerate(net["bits"]):
                    if isinstance(bit, int):
                        self.names.setdefault(bit, f"{name}[{index}]" if len(net["bits"]) > 1 else name)
        self.ports = {}
        for name, port in module["ports"].items():
            width = len(port["bits"])
            offset = port.get("offset", 0)
            for index, bit in enumerate(port["bits"]):
                number = offset + (width - 1 - index if port.get("upto") else index)
                self.ports.setdefault(name, {})[number] = bit
        self.loads = {}
        self.driver = {}
        for name, instance in self.instances.items():
            cell = cells.get(instance["type"])
            for pin, bits in instance["connections"].items():
                if cell is not None and pin in cell.pins:
                    direction = cell.pins[pin].get("direction")
                else:
                    direction = instance.get("port_directions", {}).get(pin)
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if direction == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.driver[bit] = ("port", name)

    def cell(self, instance):
        return self.cells.get(self.instances[instance]["type"])

    def pin(self, instance, pin):
        bits = self.instances[instance]["connections"].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def net(self, bit):
        return self.names.get(bit, str(bit))


def scan_targets(netlist, bit, outputs):
    """Scan inputs and chain outputs that a net reaches through buffers and inverters."""
    targets = []
    pending = [(bit, 0)]
    seen = set()
    while pending:
        bit, parity = pending.pop()
        if bit in seen or not isinstance(bit, int):
            continue
        seen.add(bit)
        if bit in outputs:
            targets.append(("out", outputs[bit], parity))
        for instance, pin in netlist.loads.get(bit, []):
            cell = netlist.cell(instance)
            if cell is None:
                continue
            if cell.kind == "buffer":
                pending.append((netlist.pin(instance, cell.outputs()[0]), parity ^ cell.invert))
            elif cell.kind == "scan" and pin == "SI":
                targets.append(("flop", instance, parity))
    return targets


def clock_source(netlist, bit, memo):
    """Port that clocks a pin, through buffers, inverters and clock gates, with the parity of inversions."""
    path = []
    parity = 0
    while True:
        if bit in memo:
            source, more = memo[bit]
            parity ^= more
            break
        path.append((bit, parity))
        driver = netlist.driver.get(bit)
        if driver is None:
            source = f"undriven net {netlist.net(bit)}"
            break
        instance, pin = driver
        if instance == "port":
            source = pin
            break
        cell = netlist.cell(instance)
        if cell is not None and cell.kind == "buffer":
            parity ^= cell.invert
            bit = netlist.pin(instance, cell.inputs()[0])
        elif cell is not None and cell.kind == "gate":
            bit = netlist.pin(instance, cell.pin_with("clock_gate_clock_pin"))
        else:
            source = f"{instance} ({netlist.instances[instance]['type']})"
            break
    for step, step_parity in path:
        memo[step] = (source, parity ^ step_parity)
    return source, parity


def trace(arguments):
    cells = read_liberty(arguments.lib)
    netlist = Netlist(arguments.json, arguments.top, cells)
    clocks = arguments.clocks.split(",")
    problems = []

    scan_in = netlist.ports.get(arguments.scan_in, {})
    scan_out = netlist.ports.get(arguments.scan_out, {})
    if sorted(scan_in) != list(range(len(clocks))) or sorted(scan_out) != list(range(len(clocks))):
        sys.exit(f"scan-shift: {arguments.top} must have {arguments.scan_in} and {arguments.scan_out} "
                 f"of {len(clocks)} bits, one per chain")
    outputs = {bit: index for index, bit in scan_out.items()}

    # Chains from scan_in to scan_out
    owner = {}
    chains = []
    for index in range(len(clocks)):
        flops = []
        bit = scan_in[index]
        parity = 0
        while True:
            targets = scan_targets(netlist, bit, outputs)
            where = f"chain {index}: after {len(flops)} flops, net {netlist.net(bit)}"
            if not targets:
                problems.append(f"{where} reaches no scan input and no {arguments.scan_out} bit")
                break
            if len(targets) > 1:
                found = ", ".join(f"{arguments.scan_out}[{t[1]}]" if t[0] == "out" else t[1] for t in targets[:4])
                problems.append(f"{where} forks to {len(targets)} scan inputs ({found})")
                break
            kind, target, more = targets[0]
            parity ^= more
            if kind == "out":
                if target != index:
                    problems.append(f"{where} ends at {arguments.scan_out}[{target}]")
                break
            if target in owner:
                problems.append(f"{where} enters {target}, already on chain {owner[target]}")
                break
            owner[target] = index
            flops.append(target)
            cell = netlist.cell(target)
            parity ^= cell.invert
            bit = netlist.pin(target, cell.output)
        if not flops:
            problems.append(f"chain {index}: holds no flop")
        chains.append((flops, parity))

    # Clock of every chained flop
    memo = {}
    for index, (flops, _) in enumerate(chains):
        wrong = []
        for flop in flops:
            cell = netlist.cell(flop)
            source, parity = clock_source(netlist, netlist.pin(flop, cell.clock), memo)
            if source != clocks[index] or parity != cell.falling:
                edge = "falling" if parity != cell.falling else "rising"
                wrong.append(f"{flop} on the {edge} edge of {source}")
        if wrong:
            problems.append(f"chain {index}: {len(wrong)} flops not on the rising edge of {clocks[index]}, "
                            f"first {wrong[0]}")

    # Flops outside the chains
    scan_flops = [name for name in netlist.instances if netlist.cell(name) and netlist.cell(name).kind == "scan"]
    plain_flops = [name for name in netlist.instances if netlist.cell(name) and netlist.cell(name).kind == "flop"]
    latches = [name for name in netlist.instances if netlist.cell(name) and netlist.cell(name).latch]
    unknown = sorted({instance["type"] for instance in netlist.instances.values()
                      if instance["type"] not in cells and instance["type"] not in arguments.macro
                      and instance["connections"]})
    # Spare flops stay off the chains with SE and SI tied low (the floorplan check holds their ties)
    spares = [name for name in scan_flops if name.startswith("spare_") and name not in owner]
    loose = [name for name in scan_flops if name not in owner and name not in spares]
    print(f"spare flops off the chains: {len(spares)}")
    if loose:
        problems.append(f"{len(loose)} scan flops lie on no chain, first {loose[0]}")

    lines = [f"Scan chains of {arguments.netlist}", ""]
    lines.append(f"{'chain':>5}  {'clock':<10} {'flops':>6}  {'inversions':<10}")
    for index, (flops, parity) in enumerate(chains):
        lines.append(f"{index:>5}  {clocks[index]:<10} {len(flops):>6}  {'odd' if parity else 'even':<10}")
    lines.append("")
    lines.append(f"scan flops: {len(scan_flops)}, on chains: {len(owner)}")
    lines.append(f"flops without scan: {len(plain_flops)}{', first ' + plain_flops[0] if plain_flops else ''}")
    lines.append(f"latches: {len(latches)}")
    if unknown:
        lines.append(f"cells with no Liberty view, not traced through: {' '.join(unknown[:8])}")
    lines += [f"FAIL {problem}" for problem in problems]
    report = "\n".join(lines) + "\n"
    Path(arguments.report).write_text(report)
    print(report, end="")
    if problems:
        return 1

    plusargs = [f"+chains={len(chains)}"]
    for index, (flops, parity) in enumerate(chains):
        plusargs += [f"+length{index}={len(flops)}", f"+invert{index}={parity}", f"+clock{index}={clocks[index]}"]
    Path(arguments.plusargs).write_text(" ".join(plusargs) + "\n")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    models = commands.add_parser("models", help="clock gate and physical-only cell models")
    models.add_argument("--lib", nargs="+", required=True)
    models.add_argument("--lef", nargs="+", required=True)
    models.add_argument("--out", required=True)

    chains = commands.add_parser("trace", help="trace every chain and write the simulation's plusargs")
    chains.add_argument("--json", required=True, help="netlist as written by the synthesis tool's JSON writer")
    chains.add_argument("--netlist", required=True, help="the original netlist, for the report")
    chains.add_argument("--top", required=True)
    chains.add_argument("--lib", nargs="+", required=True)
    chains.add_argument("--macro", nargs="*", default=[])
    chains.add_argument("--clocks", required=True, help="clock port of each chain, comma separated")
    chains.add_argument("--scan-in", default="scan_in")
    chains.add_argument("--scan-out", default="scan_out")
    chains.add_argument("--report", required=True)
    chains.add_argument("--plusargs", required=True)

    arguments = parser.parse_args()
    if arguments.command == "models":
        write_models(read_liberty(arguments.lib), arguments.lef, Path(arguments.out))
        return 0
    return trace(arguments)


if __name__ == "__main__":
    sys.exit(main())
