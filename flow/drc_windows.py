#!/usr/bin/env python3
"""Windows that sign-off's DRC drew in each of several runs, and how many are different."""

import argparse
import glob
import json
import os
import re
import sys

import klayout.db as db

# Window files name no position, but the same window clips the same shapes
# in every run, so the shapes on each layer identify it. The outline layer
# runs through every window and is left out.
OUTLINE = (235, 0)


def fail(message):
    sys.exit(f"drc_windows: {message}")


def fingerprint(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) == OUTLINE:
            continue
        region = db.Region(top.begin_shapes_rec(index))
        if region.count():
            found.append((info.layer, info.datatype, region.count(), str(region.bbox())))
    if not found:
        fail(f"{path}: the window holds no shape")
    return tuple(sorted(found))


parser = argparse.ArgumentParser()
parser.add_argument("runs", nargs="+", help="output folders of drc runs")
args = parser.parse_args()

seen = {}
print(f"{'Run':12} {'Windows':>8} {'New':>5} {'Violations':>11} {'Stock markers':>14}")
for run in args.runs:
    report = os.path.join(run, "report.json")
    try:
        check = json.load(open(report))["checks"]["drc"]
        violations = check["figures"]["drc_violations"]["value"]
        stock = check["figures"]["drc_stock_markers"]["value"]
        drawn = [note for note in check["notes"] if "windows" in note]
    except (OSError, KeyError, ValueError) as error:
        fail(f"{report}: no drc figures ({error})")
    match = re.search(r"ran on (\d+) of the die's (\d+) windows", " ".join(drawn))
    if not match:
        fail(f"{report}: no note on the windows drawn")
    paths = glob.glob(os.path.join(run, "drc", "window*.gds"))
    if len(paths) != int(match.group(1)):
        fail(f"{run}: {len(paths)} window files for {match.group(1)} windows")
    new = 0
    for path in paths:
        key = fingerprint(path)
        if key not in seen:
            new += 1
        seen.setdefault(key, set()).add(os.path.basename(run.rstrip("/")))
    print(f"{os.path.basename(run.rstrip('/')):12} {len(paths):8} {new:5} {violations:11} {stock:14}")
    total = int(match.group(2))
print(f"different windows in all: {len(seen)} of the die's {total}")
