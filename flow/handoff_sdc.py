#!/usr/bin/env python3
"""Hand-off SDC: the project's constraints with the port budgets' reference pins written out."""

import argparse
import re
import sys


def fail(message):
    sys.exit(f"handoff_sdc: {message}")


def read_pins(path):
    pins = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) < 2 or not words[1].endswith("/CLK"):
            fail(f"{path}: unreadable line '{line.strip()}'")
        pins[words[0]] = (words[1], " ".join(words[2:]))
    return pins


parser = argparse.ArgumentParser()
parser.add_argument("--sdc", required=True)
parser.add_argument("--pins", required=True)
parser.add_argument("--layout", required=True, help="what the pins were measured on, for the header")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.sdc).read()
pins = read_pins(args.pins)

# Clocks are propagated unconditionally
tree_block = re.compile(
    r"# The flow sets clock_tree_built.*?\n"
    r"if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n"
    r"  set_propagated_clock \[all_clocks\]\n\}\n", re.S)
text, count = tree_block.subn("# Clocks come through the routed tree\nset_propagated_clock [all_clocks]\n", text)
if count != 1:
    fail(f"{args.sdc}: the block that propagates clocks once the tree is built was not found")

# Budget helper replaced by the pins it chose
helper_block = re.compile(
    r"# Port budgets count from the mean clock arrival at the registers\n"
    r"source \S+/sdc\.tcl\n"
    r"((?:set \w+ \[at_mean_arrival \w+\]\n)+)")
match = helper_block.search(text)
if not match:
    fail(f"{args.sdc}: the port budget block was not found")
variables = dict(re.findall(r"set (\w+) \[at_mean_arrival (\w+)\]", match.group(1)))
lines = ["# Port budgets count from the clock pin of the register nearest the mean",
         "# clock arrival of the routed tree at every corner. The mean arrivals are:"]
for variable, clock in variables.items():
    if clock not in pins:
        fail(f"{args.pins}: no reference pin for {clock}")
    lines.append(f"#   {clock}: {pins[clock][1]} ps")
for variable, clock in variables.items():
    lines.append(f"set {clock}_reference [get_pins {{{pins[clock][0]}}}]")
text = text[:match.start()] + "\n".join(lines) + "\n" + text[match.end():]
for variable, clock in variables.items():
    words = f"-clock {clock} -reference_pin ${clock}_reference"
    text, count = re.subn(r"\{\*\}\$" + variable + r"\b", lambda _: words, text)
    if count == 0:
        fail(f"{args.sdc}: ${variable} is never used")

# Nothing may still need the helper or the flow
for leftover in ("at_mean_arrival", "mean_clock_arrival", "sdc.tcl", "clock_tree_built", "{*}$"):
    if leftover in text:
        fail(f"{args.sdc}: '{leftover}' is left in the hand-off copy")

title, _, body = text.partition("\n")
header = (f"{title}, hand-off copy for {args.layout}\n"
          f"# Written by flow/handoff_sdc.py from {args.sdc}; edit that file, not this one.\n")
open(args.out, "w").write(header + body)
