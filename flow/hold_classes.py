#!/usr/bin/env python3
"""Hold buffers by the stage that added them and by the cause of their path."""

import argparse
import collections
import re
import statistics
import sys
from pathlib import Path

COLUMNS = ["buffer", "master", "x_um", "y_um", "chain_head", "chain_position", "chain_length",
           "slack", "hold_cells", "hold_delay", "start_pin", "start_kind", "end_pin", "end_kind",
           "end_master", "launch_latency", "capture_latency", "crpr", "launch_gate", "capture_gate",
           "group"]

# Tested in this order, so that a buffer falls in the first class that fits
CLASSES = ["margin", "port", "ram", "scan", "skew", "other"]
LABELS = {
    "margin": "5 margin alone",
    "port": "1 port at 0 ps",
    "ram": "2 RAM input",
    "scan": "4 scan shift (SI)",
    "skew": "3 far leaves",
    "other": "6 other reg to reg",
    "unconstrained": "no min path",
}

RAM_PINS = {"addr_in": "addr", "wd_in": "wdata", "we_in": "we", "ce_in": "ce"}


class InputError(Exception):
    pass


def read_paths(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    lines = path.read_text().splitlines()
    if len(lines) < 3 or not lines[0].startswith("#") or lines[1].split("\t") != COLUMNS:
        raise InputError(f"{path}: not a table of flow/hold_report.tcl")
    rows = {}
    for number, line in enumerate(lines[2:], start=3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise InputError(f"{path}:{number}: {len(fields)} fields")
        row = dict(zip(COLUMNS, fields))
        for name in ("slack", "hold_delay", "capture_latency", "crpr"):
            row[name] = None if row[name] == "-" else float(row[name])
        row["launch_latency"] = None if row["launch_latency"] == "-" else float(row["launch_latency"])
        rows[row["buffer"]] = row
    if not rows:
        raise InputError(f"{path}: no rows")
    return rows


def def_hold_cells(path):
    """Names of the hold buffers in the COMPONENTS section of a DEF."""
    path = Path(path)
    if not path.is_file():
        raise InputError(f"{path}: missing")
    names = set()
    inside = False
    with path.open() as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                fields = line.split()
                if len(fields) > 2 and fields[0] == "-" and fields[1].startswith("hold"):
                    names.add(fields[1])
    if not inside:
        raise InputError(f"{path}: no COMPONENTS section")
    return names


def skew(row):
    if row["launch_latency"] is None or row["capture_latency"] is None:
        return None
    return row["capture_latency"] - row["crpr"] - row["launch_latency"]


def unpadded_slack(row):
    return row["slack"] - row["hold_delay"]


def classify(row, threshold):
    if row["slack"] is None:
        return "unconstrained"
    if unpadded_slack(row) >= 0:
        return "margin"
    if row["start_kind"] == "port" or row["end_kind"] == "port":
        return "port"
    if row["end_kind"] == "macro":
        return "ram"
    if row["end_kind"] == "scan_in":
        return "scan"
    if skew(row) is not None and skew(row) > threshold:
        return "skew"
    return "other"


def unit_of(row):
    if row["end_kind"] == "port":
        return "(output port)"
    return row["end_pin"].split(".", 1)[0].split("/", 1)[0]


def port_group(row):
    pin = row["start_pin"] if row["start_kind"] == "port" else row["end_pin"]
    base = re.sub(r"\[\d+\]$", "", pin)
    match = re.match(r"^(re|ce|ring)_", base)
    if match:
        return match.group(1) + "_*"
    return base


def table(title, header, rows, out):
    widths = [max(len(str(line[column])) for line in [header] + rows) for column in range(len(header))]
    out.append(title)
    out.append("  ".join(f"{str(cell):<{widths[i]}}" if i == 0 else f"{str(cell):>{widths[i]}}"
                         for i, cell in enumerate(header)))
    for line in rows:
        out.append("  ".join(f"{str(cell):<{widths[i]}}" if i == 0 else f"{str(cell):>{widths[i]}}"
                             for i, cell in enumerate(line)))
    out.append("")


def crosstab(title, pairs, row_keys, column_keys, out, first="class"):
    counts = collections.Counter(pairs)
    rows = []
    for row_key in row_keys:
        line = [LABELS.get(row_key, row_key)] + [counts[(row_key, column)] for column in column_keys]
        rows.append(line + [sum(line[1:])])
    totals = ["total"] + [sum(counts[(row_key, column)] for row_key in row_keys) for column in column_keys]
    rows.append(totals + [sum(totals[1:])])
    table(title, [first] + list(column_keys) + ["total"], rows, out)


def histogram(values, edges):
    counts = [0] * (len(edges) + 1)
    for value in values:
        index = 0
        while index < len(edges) and value >= edges[index]:
            index += 1
        counts[index] += 1
    labels = [f"< {edges[0]}"] + [f"{low} to {high}" for low, high in zip(edges, edges[1:])] + [f">= {edges[-1]}"]
    return list(zip(labels, counts))


def spread(values):
    if not values:
        return ["-", "-", "-"]
    return [f"{min(values):.1f}", f"{statistics.fmean(values):.1f}", f"{max(values):.1f}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", action="append", required=True, metavar="CORNER=TSV",
                        help="hold_report.tcl table of the final layout at one corner")
    parser.add_argument("--tree-paths", action="append", default=[], metavar="CORNER=TSV",
                        help="hold_report.tcl table of the tree-stage layout at one corner")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF",
                        help="DEF of each stage in flow order, the final one last")
    parser.add_argument("--skew", type=float, default=20.0, help="ps of capture-late skew for far leaves")
    parser.add_argument("--detail-corner", default="FF", help="corner whose paths fill the tables by port, RAM and skew")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        corners = dict(item.split("=", 1) for item in args.paths)
        tree_corners = dict(item.split("=", 1) for item in args.tree_paths)
        stages = [item.split("=", 1) for item in args.stage]
        paths = {corner: read_paths(path) for corner, path in corners.items()}
        tree_paths = {corner: read_paths(path) for corner, path in tree_corners.items()}

        # Stage of each buffer: the first DEF that holds it
        stage_of = {}
        for name, def_path in stages:
            for cell in def_hold_cells(def_path):
                stage_of.setdefault(cell, name)
        final_cells = def_hold_cells(stages[-1][1])
        for corner, rows in paths.items():
            if set(rows) != final_cells:
                raise InputError(f"the {corner} table and {stages[-1][1]} list different hold buffers")
        dropped = set(stage_of) - final_cells
    except (InputError, ValueError, OSError) as error:
        sys.exit(f"hold_classes: {error}")
    stage_names = [name for name, _ in stages]
    corner_names = list(paths)
    if args.detail_corner not in paths:
        sys.exit(f"hold_classes: no table for the corner {args.detail_corner}")
    detail = paths[args.detail_corner]

    # Class at each corner, and overall by the corner that misses most without the buffers
    buffers = {}
    for cell in sorted(final_cells, key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        entry = {"stage": stage_of[cell]}
        deciding = None
        for corner in corner_names:
            row = paths[corner][cell]
            entry[corner] = classify(row, args.skew)
            if row["slack"] is not None and (deciding is None or unpadded_slack(row) < unpadded_slack(paths[deciding][cell])):
                deciding = corner
        entry["corner"] = deciding
        entry["class"] = entry[deciding] if deciding else "unconstrained"
        entry["row"] = paths[deciding][cell] if deciding else paths[corner_names[0]][cell]
        buffers[cell] = entry
    class_keys = CLASSES + (["unconstrained"] if any(e["class"] == "unconstrained" for e in buffers.values()) else [])

    out = []
    out.append(f"Hold buffers in the final layout: {len(buffers)}. Class tests in order: "
               + ", ".join(LABELS[name] for name in CLASSES) + f". Far leaves: skew over {args.skew:g} ps.")
    out.append("Skew is the capture clock's late arrival less CRPR less the launch clock's early arrival. "
               "A buffer takes the class of the corner where its path has the least slack without hold cells, "
               "and is margin alone only if it is so at every corner.")
    if dropped:
        out.append(f"Hold buffers of earlier stages that the final layout lacks: {len(dropped)}")
    out.append("")

    crosstab("Class by stage (both corners)", [(e["class"], e["stage"]) for e in buffers.values()],
             class_keys, stage_names, out)
    for corner in corner_names:
        crosstab(f"Class by stage at {corner} alone", [(e[corner], e["stage"]) for e in buffers.values()],
                 CLASSES + ["unconstrained"], stage_names, out)
    crosstab("Deciding corner by class", [(e["class"], e["corner"] or "-") for e in buffers.values()],
             class_keys, corner_names, out)

    units = sorted({unit_of(e["row"]) for e in buffers.values() if e["row"]["slack"] is not None})
    pairs = [(unit_of(e["row"]), e["class"]) for e in buffers.values() if e["row"]["slack"] is not None]
    crosstab("Endpoint unit by class (both corners)", pairs, units, class_keys, out, first="unit")

    out.append(f"The tables below take each buffer's path at {args.detail_corner}.")
    out.append("")
    ports = [detail[cell] for cell, e in buffers.items() if e["class"] == "port" and detail[cell]["slack"] is not None]
    groups = sorted({port_group(row) for row in ports})
    crosstab("Class 1: port group by stage", [(port_group(row), stage_of[row["buffer"]]) for row in ports],
             groups, stage_names, out, first="ports")
    lines = []
    for group in groups:
        members = [row for row in ports if port_group(row) == group]
        lines.append([group, len({row["start_pin"] for row in members}), len({row["end_pin"] for row in members})]
                     + spread([unpadded_slack(row) for row in members])
                     + spread([row["capture_latency"] for row in members]))
    table("Class 1: ports, endpoints, slack without hold cells (min mean max) and capture latency (min mean max), ps",
          ["ports", "ports", "ends", "min", "mean", "max", "cap min", "cap mean", "cap max"], lines, out)

    rams = [detail[cell] for cell, e in buffers.items() if e["class"] == "ram" and detail[cell]["end_kind"] == "macro"]
    ram_units = sorted({unit_of(row) for row in rams})
    pin_kind = lambda row: RAM_PINS.get(re.sub(r"\[\d+\]$", "", row["end_pin"].rsplit("/", 1)[1]), "other")
    crosstab("Class 2: RAM by input pin", [(unit_of(row), pin_kind(row)) for row in rams],
             ram_units, ["addr", "wdata", "we", "ce", "other"], out, first="RAM")
    lines = []
    for unit in ram_units:
        members = [row for row in rams if unit_of(row) == unit]
        lines.append([unit, len({row["end_pin"] for row in members})]
                     + spread([unpadded_slack(row) for row in members])
                     + spread([skew(row) for row in members if skew(row) is not None]))
    table("Class 2: pins, slack without hold cells and skew into the RAM (min mean max), ps",
          ["RAM", "pins", "min", "mean", "max", "skew min", "skew mean", "skew max"], lines, out)

    # Skew of every register path that needed its buffers
    edges = [-20, 0, 10, 20, 30, 40, 60, 80, 120]
    lines = []
    for name in ("skew", "other", "scan", "ram", "margin"):
        values = [skew(detail[cell]) for cell, e in buffers.items()
                  if e["class"] == name and detail[cell]["slack"] is not None and skew(detail[cell]) is not None]
        lines.append([LABELS[name]] + [count for _, count in histogram(values, edges)])
    table("Skew, ps (paths launched by a register or RAM)",
          ["class"] + [label for label, _ in histogram([], edges)], lines, out)
    far = [detail[cell] for cell, e in buffers.items()
           if e["class"] == "skew" and detail[cell]["slack"] is not None and skew(detail[cell]) is not None]
    table("Class 3: launch and capture latency, ps (min mean max)",
          ["side", "min", "mean", "max"],
          [["launch (early)"] + spread([row["launch_latency"] for row in far]),
           ["capture (late)"] + spread([row["capture_latency"] for row in far]),
           ["skew"] + spread([skew(row) for row in far])], out)
    gate_pairs = collections.Counter((row["launch_gate"], row["capture_gate"]) for row in far)
    table("Class 3: the most frequent launch and capture clock gates (none: ungated leaf)",
          ["launch gate", "capture gate", "buffers", "ends"],
          [[launch, capture, count,
            len({row["end_pin"] for row in far if (row["launch_gate"], row["capture_gate"]) == (launch, capture)})]
           for (launch, capture), count in gate_pairs.most_common(15)], out)

    margin_edges = [5, 10, 15, 20, 30, 40]
    lines = []
    for stage in stage_names:
        values = [unpadded_slack(e["row"]) for e in buffers.values() if e["class"] == "margin" and e["stage"] == stage]
        lines.append([stage, len(values)] + [count for _, count in histogram(values, margin_edges)])
    table("Class 5: slack without hold cells at the corner where it is least, ps",
          ["stage", "buffers"] + [label.replace("< 5", "0 to 5") for label, _ in histogram([], margin_edges)], lines, out)

    chains = collections.Counter(int(e["row"]["chain_length"]) for e in buffers.values() if e["row"]["chain_position"] == "1")
    table("Chains of hold buffers by length", ["length", "chains", "buffers"],
          [[length, count, length * count] for length, count in sorted(chains.items())], out)

    # Tree stage: the paths as the tree stage timed them, without their hold cells
    tree_stage = stage_names[0]
    for corner, rows in tree_paths.items():
        cells = [cell for cell, e in buffers.items() if e["stage"] == tree_stage]
        missing = [cell for cell in cells if cell not in rows]
        if missing:
            sys.exit(f"hold_classes: the {tree_stage} table at {corner} lacks {len(missing)} buffers, {missing[0]} first")
        tree_edges = [-60, -40, -30, -20, -10, 0, 10, 20, 40]
        lines = []
        for name in CLASSES + ["unconstrained"]:
            values = [unpadded_slack(rows[cell]) for cell in cells
                      if classify(rows[cell], args.skew) == name and rows[cell]["slack"] is not None]
            if values or name != "unconstrained":
                lines.append([LABELS[name], len(values)] + [count for _, count in histogram(values, tree_edges)])
        table(f"Buffers of the {tree_stage} stage on its own layout at {corner}: slack without hold cells, ps",
              ["class at that stage", "buffers"] + [label for label, _ in histogram([], tree_edges)], lines, out)

    # Every buffer
    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    listing = ["\t".join(["buffer", "stage", "class", "corner"] + [f"class_{c}" for c in corner_names]
                         + [f"slack_{c}" for c in corner_names] + [f"unpadded_{c}" for c in corner_names]
                         + ["chain_head", "chain_position", "start_pin", "end_pin", "unit", "skew"])]
    for cell, e in buffers.items():
        row = e["row"]
        listing.append("\t".join(
            [cell, e["stage"], e["class"], e["corner"] or "-"] + [e[c] for c in corner_names]
            + [f"{paths[c][cell]['slack']:.2f}" if paths[c][cell]["slack"] is not None else "-" for c in corner_names]
            + [f"{unpadded_slack(paths[c][cell]):.2f}" if paths[c][cell]["slack"] is not None else "-" for c in corner_names]
            + [row["chain_head"], row["chain_position"], row["start_pin"], row["end_pin"],
               unit_of(row) if row["slack"] is not None else "-",
               f"{skew(row):.2f}" if row["slack"] is not None and skew(row) is not None else "-"]))
    for name, text in (("hold_classes.txt", "\n".join(out) + "\n"), ("hold_buffers.tsv", "\n".join(listing) + "\n")):
        partial = out_dir / (name + ".partial")
        partial.write_text(text)
        partial.replace(out_dir / name)
    print("\n".join(out))


if __name__ == "__main__":
    main()
