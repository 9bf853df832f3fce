#!/usr/bin/env python3
"""The flow's DRC deck on DRC windows that no sign-off draw reached, old layout against new."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Shapes are cut at the clip's edge, which breaks rules there in both
# layouts alike, so only markers of the new layout that the old one lacks
# count, and only those that touch the window itself. The released layout
# already breaks some rules in every window (rules that the technology LEF
# does not give the router), so a new marker of a rule that the old clip
# breaks, or that the released layout breaks in the windows of its own
# sign-off run, is listed, and one of any other rule fails the check.
MARGIN_UM = 2.0


def fail(message):
    print(f"drc_window_check: {message}")
    sys.exit(2)


def undrawn_windows(report):
    text = open(report).read()
    found = re.search(r"^windows touched by the change: \d+, drawn: \d+, not drawn: (.*)$", text, re.M)
    if not found:
        fail(f"{report}: no line of windows not drawn")
    names = found.group(1).split()
    boxes = {}
    for name in names:
        row = re.search(rf"^{re.escape(name)}\s+\(([-\d.]+),([-\d.]+);([-\d.]+),([-\d.]+)\)", text, re.M)
        if not row:
            fail(f"{report}: no box for window {name}")
        boxes[name] = db.DBox(*(float(value) for value in row.groups()))
    return boxes


def clip(path, box, out):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    zone = box.enlarged(MARGIN_UM, MARGIN_UM).to_itype(layout.dbu)
    part = layout.clip(top.cell_index(), zone)
    layout.cell(part).flatten(True)
    layout.cell(part).name = top.name
    writer_options = db.SaveLayoutOptions()
    writer_options.select_cell(part)
    layout.write(out, writer_options)


def markers(deck, gds, report, log):
    with open(log, "w") as handle:
        status = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds}", "-rd", f"report_file={report}"],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(report):
        fail(f"the deck did not run on {gds} (exit {status}, {log})")
    return markers_of(report)


def markers_of(report):
    tree = ElementTree.parse(report)
    found = set()
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip("'")
        for value in item.iter("value"):
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
            if len(numbers) >= 4:
                found.add((category, tuple(round(number, 3) for number in numbers)))
    return found


def touches(marker, box):
    numbers = marker[1]
    xs, ys = numbers[0::2], numbers[1::2]
    return db.DBox(min(xs), min(ys), max(xs), max(ys)).touches(box)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS of the released layout")
    parser.add_argument("--new", required=True, help="GDS of the changed layout")
    parser.add_argument("--deck", required=True, help="the flow's KLayout deck")
    parser.add_argument("--cover", required=True, help="report of eco/drc_cover.py")
    parser.add_argument("--out", required=True, help="folder for clips and reports")
    parser.add_argument("--released", nargs="*", default=[],
                        help="marker databases of the released layout's sign-off DRC windows")
    args = parser.parse_args()

    released = set()
    for path in args.released:
        released |= {category for category, _ in markers_of(path)}
    if args.released and not released:
        fail("the released layout's reports hold no marker")

    args.out = os.path.abspath(args.out)
    os.makedirs(args.out, exist_ok=True)
    windows = undrawn_windows(args.cover)
    if not windows:
        print("no window left undrawn")
        return 0
    new_markers = 0
    judged = 0
    lines = [f"{'Window':8} {'Box (um)':36} {'Old':>6} {'New':>6} {'Added':>6} {'In rules it breaks':>28}"]
    for name, box in windows.items():
        stem = os.path.join(args.out, name.replace(",", "_"))
        counts = []
        for side, path in (("old", args.base), ("new", args.new)):
            clip(path, box, f"{stem}_{side}.gds")
            counts.append({marker for marker in markers(args.deck, f"{stem}_{side}.gds", f"{stem}_{side}.lyrdb",
                                                         f"{stem}_{side}.log") if touches(marker, box)})
        added = counts[1] - counts[0]
        broken = {category for category, _ in counts[0]} | released
        known = {marker for marker in added if marker[0] in broken}
        new_markers += len(added)
        judged += len(added - known)
        lines.append(f"{name:8} {str(box):36} {len(counts[0]):6} {len(counts[1]):6} {len(added):6} {len(known):28}")
        for category, numbers in sorted(added)[:5]:
            lines.append(f"    added: {category} at {numbers[:4]}{'' if category in broken else ', a rule the released layout keeps'}")
    lines.append(f"windows checked: {len(windows)}, markers the old layout lacks: {new_markers}, "
                 f"of rules that the released layout does not break: {judged}")
    lines.append(f"result: {'FAIL' if judged else 'PASS'}")
    print("\n".join(lines))
    open(os.path.join(args.out, "report.txt"), "w").write("\n".join(lines) + "\n")
    return 1 if judged else 0


if __name__ == "__main__":
    sys.exit(main())
