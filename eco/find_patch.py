#!/usr/bin/env python3
"""Functional patch between the released netlist and a netlist of changed RTL."""

import argparse
import glob
import hashlib
import json
import os
import re
import sys
import time
from collections import defaultdict

import numpy as np


# Liberty

LIB_TOKEN = re.compile(
    r'(?<![\w.])(cell|pin|bus|ff|latch|type)\s*\(\s*"?([^)"]*?)"?\s*\)\s*\{'
    r'|(?<![\w.])(direction|function|next_state|clocked_on|bus_type|bit_from|bit_to|clock'
    r'|clock_gating_integrated_cell)\s*:\s*("[^"]*"|[^;\n]*?)\s*;')


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}          # pin -> direction
        self.functions = {}     # output pin -> expression
        self.buses = {}         # bus -> width
        self.clock_pins = set()
        self.ff = None          # (var1, var2, next_state, clocked_on)
        self.is_gate = False    # integrated clock gate

    @property
    def kind(self):
        if self.is_gate or self.name.startswith('ICG'):
            return 'gate'
        if self.ff:
            return 'register'
        if self.buses:
            return 'macro'
        if self.functions:
            return 'logic'
        return 'other'


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        types = {}
        cell = pin = type_name = None
        group = None
        for match in LIB_TOKEN.finditer(text):
            head, arg, attr, value = match.groups()
            if head:
                group = head
                if head == 'cell':
                    cell = cells.setdefault(arg, Cell(arg))
                    pin = None
                elif head == 'type':
                    type_name = arg
                    types[arg] = [0, 0]
                elif head in ('pin', 'bus') and cell:
                    pin = arg
                    if head == 'bus':
                        cell.buses[arg] = None
                elif head == 'ff' and cell:
                    names = [name.strip() for name in arg.split(',')]
                    cell.ff = [names[0], names[1], None, None]
                continue
            value = value.strip('"').strip()
            if group == 'type' and attr in ('bit_from', 'bit_to'):
                types[type_name][0 if attr == 'bit_from' else 1] = int(value)
            elif cell is None:
                continue
            elif attr == 'clock_gating_integrated_cell':
                cell.is_gate = True
            elif group == 'ff' and attr in ('next_state', 'clocked_on'):
                cell.ff[2 if attr == 'next_state' else 3] = value
            elif group in ('pin', 'bus') and pin:
                if attr == 'direction':
                    cell.pins[pin] = value
                elif attr == 'function':
                    cell.functions[pin] = value
                elif attr == 'clock' and value == 'true':
                    cell.clock_pins.add(pin)
                elif attr == 'bus_type':
                    bit_from, bit_to = types[value]
                    cell.buses[pin] = abs(bit_from - bit_to) + 1
    return cells


def compile_function(expression):
    # Liberty's ! * ^ + have the precedence of Python's ~ & ^ |
    text = expression.replace('!', '~').replace('*', '&').replace('+', '|')
    text = re.sub(r"(\w+)'", r'(~\1)', text)
    text = re.sub(r'\b1\b', 'ONE', re.sub(r'\b0\b', 'ZERO', text))
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', text)) - {'ONE', 'ZERO'})
    code = compile(text, expression, 'eval')
    return names, code


# Netlist

class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.inputs = []         # port bits
        self.outputs = []
        self.instances = []      # (type, name, {pin: net})
        self.assigns = []        # (lhs, rhs)
        self.widths = {}
        self.read(open(path).read(), cells)

    def expand(self, text):
        bits = []
        text = text.strip()
        if not text:
            return bits
        if text.startswith('{'):
            for part in split_concat(text[1:-1]):
                bits += self.expand(part)
            return bits
        constant = re.fullmatch(r"(\d*)'([bhdBHD])([0-9a-fA-FxXzZ_]+)", text)
        if constant:
            size = int(constant.group(1) or 32)
            value = int(constant.group(3).replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[constant.group(2).lower()])
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(size))]
        if text.startswith('\\'):
            name, _, rest = text[1:].partition(' ')
            rest = rest.strip()
            text = name + rest if rest else name
            if not rest:
                return [name]
        select = re.fullmatch(r'(.+?)\s*\[(\d+)(?::(\d+))?\]', text)
        if select and select.group(1) in self.widths:
            name, high, low = select.group(1), int(select.group(2)), select.group(3)
            if low is None:
                return [f'{name}[{high}]']
            low = int(low)
            step = -1 if high >= low else 1
            return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
        if text in self.widths and self.widths[text]:
            high, low = self.widths[text]
            step = -1 if high >= low else 1
            return [f'{text}[{bit}]' for bit in range(high, low + step, step)]
        return [text]

    def read(self, text, cells):
        text = re.sub(r'//[^\n]*|/\*.*?\*/', '', text, flags=re.S)
        body = text[text.index(';', text.index('module')) + 1:]
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement or statement == 'endmodule':
                continue
            if statement.startswith('endmodule'):
                break
            word = statement.split(None, 1)[0]
            if word in ('input', 'output', 'inout', 'wire', 'reg'):
                rest = statement[len(word):].strip()
                vector = re.match(r'\[(\d+):(\d+)\]\s*', rest)
                span = (int(vector.group(1)), int(vector.group(2))) if vector else None
                if vector:
                    rest = rest[vector.end():]
                for name in split_concat(rest):
                    name = name.strip().lstrip('\\').strip()
                    self.widths[name] = span
                    if word in ('input', 'output'):
                        bits = self.expand(name)
                        (self.inputs if word == 'input' else self.outputs).extend(bits)
                continue
            if word == 'assign':
                lhs, rhs = statement[6:].split('=', 1)
                for left, right in zip(self.expand(lhs), self.expand(rhs)):
                    self.assigns.append((left, right))
                continue
            head = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\(', statement)
            if not head:
                raise SystemExit(f'{self.path}: cannot read: {statement[:80]}')
            cell_type, name = head.group(1), head.group(2).lstrip('\\')
            pins = {}
            for pin, expression in re.findall(r'\.(\w+)\s*\(((?:[^()]|\\\S+)*)\)', statement[head.end():]):
                bits = self.expand(expression)
                cell = cells.get(cell_type)
                if cell and pin in cell.buses:
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        pins[f'{pin}[{width - 1 - index}]'] = bit
                elif bits:
                    pins[pin] = bits[0]
            self.instances.append((cell_type, name, pins))


def split_concat(text):
    parts, depth, start = [], 0, 0
    for index, char in enumerate(text):
        if char == '{':
            depth += 1
        elif char == '}':
            depth -= 1
        elif char == ',' and depth == 0:
            parts.append(text[start:index])
            start = index + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip()]


# Simulation

class Design:
    """A netlist evaluated as one combinational cycle from random sources."""

    def __init__(self, netlist, cells, values, words, held_low, keep_spares=False):
        self.netlist = netlist
        self.cells = cells
        self.words = words
        self.index = {}
        self.names = []
        self.driver = {}         # net -> (instance number, pin) or ('port', name)
        self.readers = defaultdict(list)
        self.registers = {}      # name -> instance number
        self.gates = {}          # clock gate name -> instance number
        self.macros = {}
        self.kind = []           # per net: logic, register, macro, port, constant, open
        self.source_names = []

        def net(name):
            if name not in self.index:
                self.index[name] = len(self.names)
                self.names.append(name)
            return self.index[name]

        for name in ("1'b0", "1'b1"):
            net(name)
        self.instances = [item for item in netlist.instances if keep_spares or not item[1].startswith('spare_')]
        for number, (cell_type, name, pins) in enumerate(self.instances):
            cell = cells.get(cell_type)
            if cell is None:
                raise SystemExit(f'{netlist.path}: no Liberty cell {cell_type} ({name})')
            for pin, bit in pins.items():
                index = net(bit)
                base = pin.split('[')[0]
                if cell.pins.get(base) == 'output':
                    self.driver[index] = (number, pin)
                else:
                    self.readers[index].append((number, pin))
            kind = cell.kind
            if kind == 'register':
                self.registers[name] = number
            elif kind == 'gate':
                self.gates[name] = number
            elif kind == 'macro':
                self.macros[name] = number
        for port in netlist.inputs:
            self.driver[net(port)] = ('port', port)
        for port in netlist.outputs:
            net(port)
        self.aliases = {}
        for left, right in netlist.assigns:
            self.aliases[net(left)] = net(right)

        count = len(self.names)
        self.value = np.zeros((count, words), dtype=np.uint64)
        self.value[1] = ~np.uint64(0)
        self.kind = ['open'] * count
        self.kind[0] = self.kind[1] = 'constant'
        ones = np.full(words, ~np.uint64(0), dtype=np.uint64)

        # Sources
        for port in netlist.inputs:
            index = self.index[port]
            self.kind[index] = 'port'
            if port.split('[')[0] in held_low:
                self.kind[index] = 'constant'
            else:
                self.value[index] = values(port)
        self.state = {}
        for name, number in self.registers.items():
            cell_type, _, pins = self.instances[number]
            cell = cells[cell_type]
            self.state[name] = values(name)
            # The state is the stored value, so an IQN variable holds its complement
            first = ~self.state[name] if cell.ff[0].endswith('N') else self.state[name]
            for pin, expression in cell.functions.items():
                if pin in pins:
                    if expression.strip() == cell.ff[0]:
                        stored = first
                    elif expression.strip() == cell.ff[1]:
                        stored = ~first
                    else:
                        raise SystemExit(f'{cell_type}: output {pin} is neither {cell.ff[0]} nor {cell.ff[1]}')
                    self.value[self.index[pins[pin]]] = stored
                    self.kind[self.index[pins[pin]]] = 'register'
        for name, number in self.macros.items():
            cell_type, _, pins = self.instances[number]
            for pin, bit in pins.items():
                if cells[cell_type].pins.get(pin.split('[')[0]) == 'output':
                    self.value[self.index[bit]] = values(f'{name}/{pin}')
                    self.kind[self.index[bit]] = 'macro'

        # Clock network
        clock_ports = set()
        for name, number in list(self.registers.items()) + list(self.macros.items()):
            cell_type, _, pins = self.instances[number]
            cell = cells[cell_type]
            clocks = cell.clock_pins | ({cell.ff[3]} if cell.ff else set())
            for pin in clocks:
                if pin in pins:
                    clock_ports.add(self.index[pins[pin]])
        for number in self.gates.values():
            clock_ports.add(self.index[self.instances[number][2]['CLK']])
        stack = list(clock_ports)
        seen = set()
        while stack:
            index = stack.pop()
            if index in seen:
                continue
            seen.add(index)
            origin = self.driver.get(index)
            if origin and origin[0] != 'port':
                cell_type, _, pins = self.instances[origin[0]]
                cell = cells[cell_type]
                if cell.kind == 'gate':
                    stack.append(self.index[pins['CLK']])
                elif cell.kind == 'logic' and len(cell.functions) == 1 and len(self.inputs_of(cell)) == 1:
                    stack += [self.index[pins[pin]] for pin in self.inputs_of(cell) if pin in pins]
        self.clock_nets = seen

        # Levels of logic
        logic = []
        for number, (cell_type, name, pins) in enumerate(self.instances):
            cell = cells[cell_type]
            if cell.kind != 'logic':
                if cell.kind == 'gate':
                    self.value[self.index[pins['GCLK']]] = self.value[self.index[pins['CLK']]] if 'CLK' in pins else 0
                continue
            logic.append(number)
        logic_numbers = set(logic)
        pending = {}
        ready = []
        for number in logic:
            cell_type, _, pins = self.instances[number]
            inputs = [self.index[pins[pin]] for pin in self.inputs_of(cells[cell_type]) if pin in pins]
            waiting = sum(1 for index in inputs if self.driver.get(index, ('port',))[0] in logic_numbers)
            pending[number] = waiting
            if waiting == 0:
                ready.append(number)
        levels = []
        produced = 0
        while ready:
            levels.append(ready)
            produced += len(ready)
            following = []
            for number in ready:
                cell_type, _, pins = self.instances[number]
                for pin in cells[cell_type].functions:
                    if pin not in pins:
                        continue
                    for reader, _ in self.readers[self.index[pins[pin]]]:
                        if reader in pending:
                            pending[reader] -= 1
                            if pending[reader] == 0:
                                following.append(reader)
            ready = following
        if produced != len(logic):
            raise SystemExit(f'{netlist.path}: combinational loop through {len(logic) - produced} cells')
        self.levels = levels

        # Evaluation by level and cell
        functions = {}
        for level in levels:
            groups = defaultdict(list)
            for number in level:
                groups[self.instances[number][0]].append(number)
            for cell_type, numbers in groups.items():
                cell = cells[cell_type]
                for pin, expression in cell.functions.items():
                    if (cell_type, pin) not in functions:
                        functions[cell_type, pin] = compile_function(expression)
                    names, code = functions[cell_type, pin]
                    outputs = [self.index[self.instances[n][2][pin]] for n in numbers if pin in self.instances[n][2]]
                    if not outputs:
                        continue
                    chosen = [n for n in numbers if pin in self.instances[n][2]]
                    scope = {'ONE': ones, 'ZERO': np.zeros(words, dtype=np.uint64)}
                    for name in names:
                        scope[name] = self.value[[self.index[self.instances[n][2].get(name, "1'b0")] for n in chosen]]
                    self.value[outputs] = eval(code, {}, scope)
                    for index in outputs:
                        self.kind[index] = 'logic'
        for number, (cell_type, name, pins) in enumerate(self.instances):
            if cell_type.startswith('TIE'):
                for bit in pins.values():
                    self.kind[self.index[bit]] = 'constant'
        for left, right in self.aliases.items():
            self.value[left] = self.value[right]
            self.kind[left] = self.kind[right]

    @staticmethod
    def inputs_of(cell):
        return [pin for pin, direction in cell.pins.items() if direction == 'input']

    def of(self, name):
        return self.value[self.index[name]]

    def clock_source(self, number):
        """Clock gates on the way from a register's CLK to its root, and the root."""
        cell_type, _, pins = self.instances[number]
        index = self.index[pins[self.cells[cell_type].ff[3]]]
        gates = []
        for _ in range(200):
            origin = self.driver.get(index)
            if origin is None:
                return gates, None
            if origin[0] == 'port':
                return gates, origin[1]
            cell_type, name, pins = self.instances[origin[0]]
            cell = self.cells[cell_type]
            if cell.kind == 'gate':
                gates.append(name)
                index = self.index[pins['CLK']]
            elif cell.kind == 'logic' and len(self.inputs_of(cell)) == 1:
                index = self.index[pins[self.inputs_of(cell)[0]]]
            else:
                return gates, f'{name}/{origin[1]}'
        return gates, None

    def next_state(self, name):
        number = self.registers[name]
        cell_type, _, pins = self.instances[number]
        cell = self.cells[cell_type]
        var1, var2, expression, _ = cell.ff
        names, code = compile_function(expression)
        scope = {'ONE': ~np.zeros(self.words, dtype=np.uint64), 'ZERO': np.zeros(self.words, dtype=np.uint64)}
        for pin in names:
            scope[pin] = self.value[self.index[pins.get(pin, "1'b0")]]
        following = eval(code, {}, scope)
        if var1.endswith('N'):
            following = ~following
        gates, _ = self.clock_source(number)
        enable = scope['ONE']
        for gate in gates:
            gate_pins = self.instances[self.gates[gate]][2]
            enable = enable & (self.value[self.index[gate_pins['ENA']]] | self.value[self.index[gate_pins.get('SE', "1'b0")]])
        return (enable & following) | (~enable & self.state[name])

    def evaluate(self, number, pin, forced=None):
        """A logic cell's output, or with no pin a register's next state
        without its clock gates, with some inputs forced."""
        cell_type, _, pins = self.instances[number]
        cell = self.cells[cell_type]
        expression = cell.ff[2] if pin is None else cell.functions[pin]
        names, code = compile_function(expression)
        scope = {'ONE': ~np.zeros(self.words, dtype=np.uint64), 'ZERO': np.zeros(self.words, dtype=np.uint64)}
        for name in names:
            if forced and name in forced:
                scope[name] = forced[name]
            else:
                scope[name] = self.value[self.index[pins.get(name, "1'b0")]]
        result = eval(code, {}, scope)
        if pin is None and cell.ff[0].endswith('N'):
            result = ~result
        return result


# Patterns for each register or port word. Plain random patterns almost
# never set a wide field to all zeros or all ones, so a changed test such as
# 'bits 13:0 are zero and bit 15 is set' would look like the old logic and
# its net would be reused. Each register or
# port word (the bits of one name without its index) takes in each pattern
# one of four kinds: plain random bits; every bit with the same chance of a
# 1, from BIASES; a field of neighbouring bits held at one value with the
# other bits random, half of these fields from bit 0 up, as the low bits of
# a rounded sum are, and their lengths spread evenly on a log scale; or a
# power of two, either sign, plus a small random number.
BIASES = (0.1, 0.9, 0.02, 0.98, 0.005, 0.995)


def word_stem(name):
    return re.sub(r'\$.*$', '', re.sub(r'\[\d+\]', '', name))


def bit_index(name):
    found = re.findall(r'\[(\d+)\]', name)
    return int(found[-1]) if found else 0


def random_source(seed, words):
    weights = np.left_shift(np.uint64(1), np.arange(64, dtype=np.uint64))

    def stream(text):
        digest = hashlib.blake2b(f'{seed}:{text}'.encode(), digest_size=8).digest()
        return np.random.Generator(np.random.PCG64(int.from_bytes(digest, 'little')))

    def values(name):
        plan = stream('kind:' + word_stem(name))
        shape = (words, 64)
        kind = plan.integers(0, 4, size=shape)
        bias = np.array(BIASES)[plan.integers(0, len(BIASES), size=shape)]
        low = np.where(plan.integers(0, 2, size=shape) == 0, 0, plan.integers(0, 48, size=shape))
        high = low + np.floor(2.0 ** plan.uniform(0.0, 5.6, size=shape)).astype(int)
        held = plan.integers(0, 2, size=shape)
        power = plan.integers(0, 48, size=shape)
        noise = np.floor(plan.uniform(0.0, 1.0, size=shape) * (power + 1)).astype(int)
        negative = plan.integers(0, 2, size=shape) == 1
        index = bit_index(name)
        chance = np.where(kind == 1, bias, 0.5)
        in_field = (kind == 2) & (low <= index) & (index < high)
        chance = np.where(in_field, held.astype(float), chance)
        # Kind 3: the word is 2**power or -2**power plus a random number
        # below 2**noise, which reaches the edges of compares and clips
        near = np.where(index < noise, 0.5,
                        np.where(index < power, 0.0,
                                 np.where(negative | (index == power), 1.0, 0.0)))
        chance = np.where(kind == 3, near, chance)
        bits = stream(name).random(shape) < chance
        return np.bitwise_or.reduce(np.where(bits, weights, np.uint64(0)), axis=1)
    return values


def key(array):
    return array.tobytes()


def ones_in(array):
    return int(np.unpackbits(array.view(np.uint8)).sum())


def solve_pin(low, high, target, care):
    """Signature a pin must take for the output to give the target on the
    care set, and the patterns where the pin decides; None, None if the
    output misses the target whatever the pin takes."""
    matters = low ^ high
    if ((~matters & care) & (low ^ target)).any():
        return None, None
    return low ^ target, matters & care


def matching(values, candidates, wanted, care):
    """Candidate rows equal to wanted on the care set."""
    candidates = np.asarray(candidates, dtype=np.int64)
    if not len(candidates):
        return candidates
    word = int(np.flatnonzero(care)[0])
    hit = ((values[candidates, word] ^ wanted[word]) & care[word]) == 0
    candidates = candidates[hit]
    hit = ~(((values[candidates] ^ wanted) & care).any(axis=1))
    return candidates[hit]


# Patch

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--old', required=True)
    parser.add_argument('--new', required=True)
    parser.add_argument('--lib', action='append', required=True, help='Liberty file or pattern')
    parser.add_argument('--out', required=True, help='output folder')
    parser.add_argument('--patterns', type=int, default=2048)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--held-low', default='scan_en,test_mode')
    parser.add_argument('--pairs', help='file of old instance names and the new register names that they stand for')
    parser.add_argument('--keep-spares', action='store_true',
                        help='simulate spare cells too, to check a netlist that a patch has been applied to')
    options = parser.parse_args()

    start = time.time()
    paths = sorted({path for pattern in options.lib for path in glob.glob(pattern)})
    cells = read_liberty(paths)
    print(f'liberty: {len(cells)} cells from {len(paths)} files, {time.time() - start:.1f} s')

    words = (options.patterns + 63) // 64
    values = random_source(options.seed, words)
    held_low = set(options.held_low.split(','))
    designs = {}
    for label, path in (('old', options.old), ('new', options.new)):
        netlist = Netlist(path, cells)
        if label == 'old' and options.pairs:
            names = dict(line.split() for line in open(options.pairs) if line.strip())
            netlist.instances = [(kind, names.get(name, name), pins) for kind, name, pins in netlist.instances]
        designs[label] = Design(netlist, cells, values, words, held_low, options.keep_spares and label == 'old')
        design = designs[label]
        print(f'{label}: {len(design.instances)} cells, {len(design.registers)} registers, '
              f'{len(design.levels)} levels, {time.time() - start:.1f} s')
    old, new = designs['old'], designs['new']
    zero = np.zeros(words, dtype=np.uint64)

    # Compare points
    changed, added, removed = [], [], []
    targets = []                 # (kind, name, new net)
    for name in sorted(new.registers):
        if name not in old.registers:
            added.append(name)
            continue
        if not np.array_equal(old.next_state(name), new.next_state(name)):
            changed.append(name)
    removed = sorted(set(old.registers) - set(new.registers))
    scan_ports = {'scan_out'}
    changed_ports = []
    for port in new.netlist.outputs:
        if port.split('[')[0] in scan_ports:
            continue
        if port not in old.index:
            raise SystemExit(f'output port {port} has no counterpart in the old netlist')
        if not np.array_equal(old.of(port), new.of(port)):
            changed_ports.append(port)
    changed_pins = []
    for name, number in sorted(new.macros.items()):
        cell_type, _, pins = new.instances[number]
        cell = cells[cell_type]
        old_pins = old.instances[old.macros[name]][2] if name in old.macros else None
        if old_pins is None:
            raise SystemExit(f'macro {name} has no counterpart in the old netlist')
        for pin, bit in sorted(pins.items()):
            base = pin.split('[')[0]
            if cell.pins.get(base) != 'input' or base in cell.clock_pins:
                continue
            if not np.array_equal(old.of(old_pins[pin]), new.of(bit)):
                changed_pins.append((name, pin))
    print(f'compare: {len(changed)} changed, {len(added)} new, {len(removed)} removed registers, '
          f'{len(changed_ports)} output ports, {len(changed_pins)} RAM pins differ')

    # Old gates that may be rewired
    # A rewired pin changes every load of the gate's output, so only a gate
    # whose output feeds D pins of changed registers and nothing else is
    # taken. Its output net is then no longer a cut point.
    driven = defaultdict(list)   # old D net index -> changed registers
    for name in changed:
        pins = old.instances[old.registers[name]][2]
        if 'D' in pins:
            driven[old.index[pins['D']]].append(name)
    aliased = set(old.aliases.values()) | {old.index[port] for port in old.netlist.outputs}
    rewirable = {}               # old net index -> (instance number, output pin)
    for index, names in driven.items():
        origin = old.driver.get(index)
        if origin is None or origin[0] == 'port' or index in aliased:
            continue
        cell = cells[old.instances[origin[0]][0]]
        if cell.kind != 'logic' or len(cell.functions) != 1:
            continue
        loads = old.readers[index]
        if len(loads) == len(names) and all(pin == 'D' and old.instances[number][1] in names
                                            for number, pin in loads):
            rewirable[index] = origin

    # Old nets that a cut may reuse
    # A signature is only evidence that two nets are equal. The equivalence
    # check of the patched layout netlist proves the reuse, and a chance match
    # fails there. At 2048 patterns such a match is unlikely, and the number
    # of signatures that old nets of different drivers share is reported.
    rank_of = {'logic': 0, 'register': 0, 'macro': 0, 'port': 1}

    def old_rank(index):
        name = old.names[index]
        rank = 2 if name.startswith('scan_') else rank_of[old.kind[index]]
        origin = old.driver.get(index)
        if origin and origin[0] != 'port' and cells[old.instances[origin[0]][0]].name.startswith(('BUF', 'HB')):
            rank += 0.5
        return rank, name

    best = {}
    roots = defaultdict(set)
    reusable = []
    for index, name in enumerate(old.names):
        kind = old.kind[index]
        if kind not in rank_of or index in old.clock_nets or index in rewirable:
            continue
        value = old.value[index]
        if not value.any() or not (~value).any():
            continue
        reusable.append(index)
        rank = old_rank(index)
        signature = key(value)
        if signature not in best or rank < best[signature][0]:
            best[signature] = (rank, index)
        canonical = min(signature, key(~value))
        roots[canonical].add(root_of(old, index))
    collided = sum(1 for group in roots.values() if len(group) > 1)
    print(f'old signatures: {len(best)} distinct, {collided} shared by nets of different drivers')

    # Targets
    for name in changed:
        new_pins = new.instances[new.registers[name]][2]
        targets.append(('register', name, new.index[new_pins['D']]))
    for name in added:
        new_pins = new.instances[new.registers[name]][2]
        targets.append(('new_register', name, new.index[new_pins['D']]))
    for port in changed_ports:
        targets.append(('port', port, new.index[port]))
    for name, pin in changed_pins:
        targets.append(('macro_pin', f'{name}/{pin}', new.index[new.instances[new.macros[name]][2][pin]]))

    # Gating must agree, since a metal ECO leaves the clock pins alone
    problems = []
    for kind, name, _ in targets:
        if kind != 'register':
            continue
        old_gates, _ = old.clock_source(old.registers[name])
        new_gates, _ = new.clock_source(new.registers[name])
        if sorted(old_gates) != sorted(new_gates):
            problems.append(f'{name}: clock gates {old_gates} in the old netlist, {new_gates} in the new one')

    # Cone of each target, cut at reused old nets
    inputs = {}                  # old net index -> port name
    inverted = {}                # old net index -> patch wire of its complement
    wires = {}                   # new net index -> patch expression
    gates = []                   # (cell, pins)
    new_sources = {}             # new register QN -> port name
    used = set()

    def port_name(prefix, text):
        base = prefix + re.sub(r'\W+', '_', text).strip('_')
        name, number = base, 1
        while name in used:
            number += 1
            name = f'{base}_{number}'
        used.add(name)
        return name

    def complement(old_index):
        if old_index not in inverted:
            if old_index not in inputs:
                inputs[old_index] = port_name('n_', old.names[old_index])
            wire = f'w{len(wires)}'
            gates.append(('INVx1_ASAP7_75t_R', {'A': inputs[old_index], 'Y': wire}))
            inverted[old_index] = wire
            wires[-1 - old_index] = wire
        return inverted[old_index]

    def reach(index, trail):
        if index in wires:
            return wires[index]
        index = new.aliases.get(index, index)
        value = new.value[index]
        if index in (0, 1):
            wires[index] = new.names[index]
            return wires[index]
        # A net that is 1 (or 0) on fewer than one pattern in 64 is never
        # cut: its signature says little, and a rare condition of the new
        # logic, such as a rounding tie, would then be taken for an old net
        # or a tie
        rare = min(ones_in(value), ones_in(~value)) < words
        if not rare:
            match = best.get(key(value))
            if match:
                old_index = match[1]
                if old_index not in inputs:
                    inputs[old_index] = port_name('n_', old.names[old_index])
                wires[index] = inputs[old_index]
                return wires[index]
            match = best.get(key(~value))
            if match:
                wires[index] = complement(match[1])
                return wires[index]
        origin = new.driver.get(index)
        if origin is None:
            problems.append(f'{new.names[index]} is undriven (cone of {trail})')
            wires[index] = "1'b0"
            return wires[index]
        if origin[0] == 'port':
            problems.append(f'input {origin[1]} has no counterpart in the old netlist (cone of {trail})')
            wires[index] = "1'b0"
            return wires[index]
        cell_type, name, pins = new.instances[origin[0]]
        cell = cells[cell_type]
        if cell.kind == 'register' and name in added:
            wires[index] = new_sources.setdefault(name, port_name('q_', name))
            return wires[index]
        if cell.kind != 'logic':
            problems.append(f'{new.names[index]} comes from {cell.kind} {name} with no old counterpart (cone of {trail})')
            wires[index] = "1'b0"
            return wires[index]
        connections = {}
        for pin in cell.functions:
            if pin in pins:
                connections[pin] = f'w{len(wires)}'
                wires[new.index[pins[pin]]] = connections[pin]
        for pin in Design.inputs_of(cell):
            if pin in pins:
                connections[pin] = reach(new.index[pins[pin]], trail)
        gates.append((cell_type, connections))
        return wires[index]

    # Patch gates that a new net's cone would add, or None where it cannot
    # be built
    def cone_cost(start):
        seen = set()
        stack = [start]
        count = 0
        while stack:
            index = stack.pop()
            index = new.aliases.get(index, index)
            if index in seen or index in (0, 1) or index in wires:
                continue
            seen.add(index)
            value = new.value[index]
            if value.any() and (~value).any():
                if key(value) in best:
                    continue
                if key(~value) in best:
                    count += 1
                    continue
            origin = new.driver.get(index)
            if origin is None or origin[0] == 'port':
                return None
            cell_type, name, pins = new.instances[origin[0]]
            cell = cells[cell_type]
            if cell.kind == 'register' and name in added:
                continue
            if cell.kind != 'logic':
                return None
            count += 1
            stack += [new.index[pins[pin]] for pin in Design.inputs_of(cell) if pin in pins]
        return count

    def fan_in(start):
        seen = set()
        stack = [start]
        while stack:
            index = stack.pop()
            index = new.aliases.get(index, index)
            if index in seen:
                continue
            seen.add(index)
            origin = new.driver.get(index)
            if origin is None or origin[0] == 'port':
                continue
            cell_type, _, pins = new.instances[origin[0]]
            cell = cells[cell_type]
            if cell.kind == 'logic':
                stack += [new.index[pins[pin]] for pin in Design.inputs_of(cell) if pin in pins]
        return sorted(seen)

    # Rectification at the old D driver
    # A changed register keeps its old D logic where one input pin of the
    # gate driving D can take a single function that gives the new next
    # state. The function is an old net, its complement, or a new net whose
    # cone becomes patch logic shared by every pin that takes it. A pin that
    # matters on fewer than one pattern in 32 is not trusted, because a
    # chance match on so few patterns would only fail in the final proof.
    ones = ~zero
    least_care = words * 64 // 32
    fixes = {}                   # old D net index -> (instance number, pin, choice)
    chosen = set()
    for index, (number, out_pin) in sorted(rewirable.items()):
        names = driven[index]
        goals = [new.evaluate(new.registers[name], None) for name in names]
        if any(not np.array_equal(goals[0], goal) for goal in goals[1:]):
            continue
        if len({old.instances[old.registers[name]][0] for name in names}) != 1:
            continue
        register = old.registers[names[0]]
        wanted, care = solve_pin(old.evaluate(register, None, {'D': zero}),
                                 old.evaluate(register, None, {'D': ones}), goals[0], ones)
        if wanted is None:
            continue
        cone = fan_in(new.index[new.instances[new.registers[names[0]]][2]['D']])
        cell_type, _, pins = old.instances[number]
        candidates = []
        for pin in Design.inputs_of(cells[cell_type]):
            if pin not in pins:
                continue
            need, where = solve_pin(old.evaluate(number, out_pin, {pin: zero}),
                                    old.evaluate(number, out_pin, {pin: ones}), wanted, care)
            if need is None:
                continue
            weight = ones_in(where)
            if weight < least_care or not (need & where).any() or not (~need & where).any():
                continue
            found = matching(old.value, reusable, need, where)
            if len(found):
                match = min(found, key=old_rank)
                candidates.append((0, -weight, pin, old.names[match], ('old', int(match))))
            found = matching(old.value, reusable, ~need, where)
            if len(found):
                match = min(found, key=old_rank)
                candidates.append((1, -weight, pin, old.names[match], ('not', int(match))))
            for match in matching(new.value, cone, need, where):
                cost = 0 if ('new', int(match)) in chosen else cone_cost(int(match))
                if cost is not None:
                    candidates.append((cost, -weight, pin, new.names[match], ('new', int(match))))
        if candidates:
            cost, _, pin, _, choice = min(candidates, key=lambda candidate: candidate[:4])
            fixes[index] = (number, pin, choice)
            chosen.add(choice)

    outputs = []
    rewires = []
    function_ports = {}
    rectified = set()
    for index, (number, pin, choice) in sorted(fixes.items()):
        instance = old.instances[number][1]
        rectified.update(driven[index])
        kind, match = choice
        if kind == 'old':
            rewires.append({'instance': instance, 'pin': pin, 'net': old.names[match],
                            'registers': driven[index]})
            continue
        if choice not in function_ports:
            if kind == 'new':
                port = port_name('f_', new.names[match])
                outputs.append((port, reach(match, instance), 'function', new.names[match]))
            else:
                port = port_name('f_not_', old.names[match])
                outputs.append((port, complement(match), 'function', f'!{old.names[match]}'))
            function_ports[choice] = port
        rewires.append({'instance': instance, 'pin': pin, 'port': function_ports[choice],
                        'registers': driven[index]})
    print(f'rectified: {len(rectified)} of {len(changed)} changed registers, {len(rewires)} pin rewires, '
          f'{len(function_ports)} new functions')

    for kind, name, index in targets:
        if kind == 'register' and name in rectified:
            continue
        expression = reach(index, name)
        prefix = {'register': 'd_', 'new_register': 'd_', 'port': 'o_', 'macro_pin': 'm_'}[kind]
        outputs.append((port_name(prefix, name), expression, kind, name))
    patch_gates = len(gates)

    for problem in problems:
        print('error:', problem, file=sys.stderr)

    # Netlist of the patch
    os.makedirs(options.out, exist_ok=True)
    new_source_ports = sorted(new_sources.values())
    input_ports = sorted(inputs.values()) + new_source_ports
    output_ports = [port for port, _, _, _ in outputs]
    lines = [f'module eco_patch ({", ".join(input_ports + output_ports)});']
    lines += [f'  input {port};' for port in input_ports]
    lines += [f'  output {port};' for port in output_ports]
    internal = sorted({wire for _, pins in gates for wire in pins.values()
                       if wire.startswith('w')}, key=lambda wire: (len(wire), wire))
    lines += [f'  wire {wire};' for wire in internal]
    header = list(lines)
    for number, (cell_type, pins) in enumerate(gates):
        connections = ', '.join(f'.{pin}({wire})' for pin, wire in pins.items())
        lines.append(f'  {cell_type} eco_{number} ({connections});')
    for port, expression, _, _ in outputs:
        lines.append(f'  assign {port} = {expression};')
    lines.append('endmodule')
    with open(f'{options.out}/patch.v', 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    # The same logic as expressions, for synthesis onto the spare masters
    # only. Synthesis keeps a library cell that the source instantiates when
    # the cell is barred from use, so it gets no cells to keep.
    lines = header
    for cell_type, pins in gates:
        for pin, expression in cells[cell_type].functions.items():
            if pin not in pins:
                continue
            text = expression.replace('!', '~').replace('*', '&').replace('+', '|')
            text = re.sub(r"[A-Za-z_]\w*|\b[01]\b",
                          lambda match: f"1'b{match.group(0)}" if match.group(0) in '01' else pins.get(match.group(0), "1'b0"),
                          text)
            lines.append(f'  assign {pins[pin]} = {text};')
    for port, expression, _, _ in outputs:
        lines.append(f'  assign {port} = {expression};')
    lines.append('endmodule')
    with open(f'{options.out}/patch_logic.v', 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    # What each port joins
    def clock_of(name):
        gates_new, root = new.clock_source(new.registers[name])
        def shared(other):
            return -len(os.path.commonprefix([name, other]))
        for other in sorted(new.registers, key=lambda other: (shared(other), other)):
            if other == name or other not in old.registers:
                continue
            other_gates, other_root = new.clock_source(new.registers[other])
            if other_gates == gates_new and other_root == root:
                number = old.registers[other]
                cell_type, _, pins = old.instances[number]
                old_gates, _ = old.clock_source(number)
                result = {'neighbour': other, 'leaf_net': pins[cells[cell_type].ff[3]], 'root': root}
                if old_gates:
                    gate_pins = old.instances[old.gates[old_gates[0]]][2]
                    result['gate'] = old_gates[0]
                    result['gclk_net'] = gate_pins['GCLK']
                return result
        problems.append(f'new register {name}: no register of the old netlist shares its clock')
        return None

    record = {
        'old': options.old,
        'new': options.new,
        'patterns': words * 64,
        'seed': options.seed,
        'signatures': len(best),
        'collisions': collided,
        'inputs': {},
        'outputs': {},
        'changed_registers': changed,
        'new_registers': added,
        'removed_registers': removed,
        'changed_ports': changed_ports,
        'changed_macro_pins': [f'{name}/{pin}' for name, pin in changed_pins],
        'patch_gates': patch_gates,
        'rectified_registers': sorted(rectified),
        'rewires': rewires,
    }
    for index, port in sorted(inputs.items(), key=lambda item: item[1]):
        readers = [pins for _, pins in gates if port in pins.values() and pins.get('Y') != inverted.get(index)]
        record['inputs'][port] = {'net': old.names[index], 'inverted': index in inverted,
                                  'direct': bool(readers) or any(expression == port for _, expression, _, _ in outputs)}
    for name, port in new_sources.items():
        record['inputs'][port] = {'new_register': name, 'pin': 'QN'}
    for port, _, kind, name in outputs:
        if kind == 'register':
            record['outputs'][port] = {'register': name, 'pin': 'D'}
        elif kind == 'new_register':
            record['outputs'][port] = {'new_register': name, 'pin': 'D',
                                       'cell': new.instances[new.registers[name]][0],
                                       'clock': clock_of(name)}
        elif kind == 'port':
            record['outputs'][port] = {'port': name, 'driver_net': name}
        elif kind == 'function':
            record['outputs'][port] = {'function': name,
                                       'pins': [f"{rewire['instance']}/{rewire['pin']}" for rewire in rewires
                                                if rewire.get('port') == port]}
        else:
            record['outputs'][port] = {'macro_pin': name}
    record['problems'] = problems
    with open(f'{options.out}/patch.json', 'w') as handle:
        json.dump(record, handle, indent=1)

    print(f'patch: {patch_gates} cells, {len(inputs)} old nets ({len(inverted)} through an inverter), '
          f'{len(new_sources)} new register outputs, {len(outputs)} outputs, {time.time() - start:.1f} s')
    if problems:
        print(f'patch cannot be built: {len(problems)} problems', file=sys.stderr)
        return 1
    return 0


def root_of(design, index):
    for _ in range(100):
        origin = design.driver.get(index)
        if origin is None or origin[0] == 'port':
            return index
        cell_type, _, pins = design.instances[origin[0]]
        cell = design.cells[cell_type]
        inputs = Design.inputs_of(cell)
        if cell.kind != 'logic' or len(inputs) != 1 or cell_type.startswith('TIE'):
            return index
        index = design.index[pins[inputs[0]]]
    return index


if __name__ == '__main__':
    sys.exit(main())
