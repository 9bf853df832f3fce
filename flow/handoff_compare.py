#!/usr/bin/env python3
"""Worst slack of the hand-off views beside the sign-off run's."""

import argparse
import json
import re
import sys


def fail(message):
    sys.exit(f"handoff_compare: {message}")


parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="report.json of the sign-off run of the same layout")
parser.add_argument("--out", required=True)
parser.add_argument("results", nargs="+")
args = parser.parse_args()

try:
    items = {item["name"]: item["text"] for item in json.load(open(args.signoff))["checks"]["slack"]["items"]}
except (OSError, KeyError, ValueError) as error:
    fail(f"{args.signoff}: no slack items ({error})")


# Sign-off splits register and port endpoints, so the worst of the two is taken
def signoff_ps(kind, mode, corner):
    found = []
    for name in (f"{kind}/{mode}/{corner}", f"output_{kind}/{mode}/{corner}"):
        if name not in items:
            fail(f"{args.signoff}: no item {name}")
        match = re.match(r"(-?[\d.]+) ns", items[name])
        if not match:
            fail(f"{args.signoff}: unreadable item {name}: {items[name]}")
        found.append((float(match.group(1)) * 1000, items[name].split(", ", 1)[-1]))
    return min(found)


rows = []
for path in args.results:
    line = open(path).read().split()
    if len(line) != 10 or line[2] != "setup" or line[4] != "hold":
        fail(f"{path}: unreadable result {' '.join(line)}")
    mode, corner = line[0], line[1]
    for kind, value in (("setup", float(line[3])), ("hold", float(line[5]))):
        reference, path_text = signoff_ps(kind, mode, corner)
        rows.append((mode, corner, kind, value, reference, path_text))

header = f"{'Mode':6} {'Corner':6} {'Check':6} {'Hand-off (ps)':>14} {'Sign-off (ps)':>14} {'Difference':>11}  Sign-off's worst path"
lines = [header, "-" * len(header)]
for mode, corner, kind, value, reference, path_text in rows:
    lines.append(f"{mode:6} {corner:6} {kind:6} {value:14.1f} {reference:14.1f} {value - reference:11.1f}  {path_text}")
text = "\n".join(lines) + "\n"
open(args.out, "w").write(text)
print(text, end="")
