#!/usr/bin/env python3
"""Mask by mask comparison of two GDS files of the block."""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Exit status: 1 for a finding, 2 for an input that cannot be judged
FINDING = 1
UNUSABLE = 2

# Routing layers, as the kit's map names them
ROUTING = re.compile(r"[MV]\d+")
CUT = re.compile(r"V\d+")


def stop(message):
    print(f"mask_compare: {message}")
    sys.exit(UNUSABLE)


# Layer names
# A technology gives its LEF/DEF layer map, which names the routing layers
# as the flow streams them, and its layer properties for the rest. A plain
# map holds lines such as "M1 : 19/0".
def map_lines(text, names):
    for line in text.splitlines():
        line = line.split("#")[0].strip()
        match = re.fullmatch(r"'?([^':]+?)'?\s*:\s*(\d+)/(\d+)", line)
        if match:
            names.setdefault((int(match.group(2)), int(match.group(3))), match.group(1))
        elif line:
            stop(f"layer map line not understood: {line}")


def properties_names(path, names):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"{path}: cannot read ({error})")
    for entry in root.iter("properties"):
        source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
        words = re.sub(r"^\s*\d+\s*/\s*\d+", "", entry.findtext("name") or "").split()
        if not source or not words:
            continue
        name = " ".join(words[:-1]) if words[-1] == "drawing" and len(words) > 1 else ".".join(words)
        names.setdefault((int(source.group(1)), int(source.group(2))), name)


def layer_names(path):
    if not os.path.isfile(path):
        stop(f"{path}: no such layer map")
    names = {}
    if path.endswith(".lyt"):
        technology = db.Technology()
        technology.load(path)
        options = technology.load_layout_options
        config = options.lefdef_config
        map_lines(config.layer_map.to_string(), names)
        if technology.layer_properties_file:
            properties_names(os.path.join(os.path.dirname(path), technology.layer_properties_file), names)
    elif path.endswith(".lyp"):
        properties_names(path, names)
    else:
        map_lines(open(path).read(), names)
    if not names:
        stop(f"{path}: names no layer")
    return names


# Layouts
def read_layout(path, top_name):
    if not os.path.isfile(path):
        stop(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"{path}: cannot read ({error})")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            stop(f"{path}: no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            stop(f"{path}: {len(tops)} top cells ({' '.join(cell.name for cell in tops[:10])})")
        top = tops[0]
    if top.is_empty():
        stop(f"{path}: top cell {top.name} is empty")
    return layout, top


def used_layers(layout):
    used = set()
    for index in layout.layer_indexes():
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            info = layout.get_info(index)
            used.add((info.layer, info.datatype))
    return used


def own_region(layout, cell, key):
    index = layout.find_layer(*key)
    return db.Region() if index is None else db.Region(cell.shapes(index))


def shape_count(layout, cell, key):
    index = layout.find_layer(*key)
    return 0 if index is None else cell.shapes(index).size()


def own_texts(layout, cell, key):
    index = layout.find_layer(*key)
    if index is None:
        return collections.Counter()
    return collections.Counter((text.string, text.x, text.y) for text in db.Texts(cell.shapes(index)).each())


def placements(layout, cell):
    # Arrays count element by element, so an array and the same cells
    # placed one by one compare equal
    found = collections.Counter()
    for instance in cell.each_inst():
        name = layout.cell_name(instance.cell_index)
        for trans in instance.cell_inst.each_cplx_trans():
            found[(name, str(trans))] += 1
    return found


def cell_differs(layout_base, cell_base, layout_new, cell_new, keys):
    for key in keys:
        if not (own_region(layout_base, cell_base, key) ^ own_region(layout_new, cell_new, key)).is_empty():
            return True
        if own_texts(layout_base, cell_base, key) != own_texts(layout_new, cell_new, key):
            return True
    return placements(layout_base, cell_base) != placements(layout_new, cell_new)


# Placed cells with shapes on each layer
def layer_uses(layout, placed, keys):
    per_cell = collections.Counter()
    for (name, _), count in placed.items():
        per_cell[name] += count
    uses = {}
    for key in keys:
        index = layout.find_layer(*key)
        uses[key] = 0 if index is None else \
            sum(count for name, count in per_cell.items() if not layout.cell(name).bbox(index).empty())
    return uses


# A via cell holds routing layers alone, with a cut among them
def is_via(layout, name, names):
    cell = layout.cell(name)
    found = [names.get((layout.get_info(index).layer, layout.get_info(index).datatype), "")
             for index in layout.layer_indexes() if not cell.bbox(index).empty()]
    return bool(found) and all(ROUTING.fullmatch(mask) for mask in found) and any(CUT.fullmatch(mask) for mask in found)


# Shapes that placed cells bring to one layer
def placed_region(layout, key, entries, cache):
    index = layout.find_layer(*key)
    region = db.Region()
    if index is None:
        return region
    for name, trans in entries:
        if (name, key) not in cache:
            cache[(name, key)] = db.Region(layout.cell(name).begin_shapes_rec(index))
        region += cache[(name, key)].transformed(db.ICplxTrans.from_s(trans))
    return region


# The mask near the differences only. Every difference lies in the region,
# so the XOR of the two clipped masks is the XOR of the whole masks.
def mask_near(layout, top, key, region):
    index = layout.find_layer(*key)
    if index is None:
        return db.Region()
    shapes = db.RecursiveShapeIterator(layout, top, index, region, True)
    return db.Region(shapes) & region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="GDS of the released layout")
    parser.add_argument("--new", required=True, help="GDS of the changed layout")
    parser.add_argument("--layers", required=True, help="the kit's KLayout technology (.lyt), layer properties or layer map")
    parser.add_argument("--top", help="top cell, if the files hold more than one")
    parser.add_argument("--hold", default="", help="masks that must not change, such as M6,V6")
    parser.add_argument("--name", action="append", default=[], help="LAYER/DATATYPE=NAME for a layer the map leaves unnamed")
    parser.add_argument("--allow-cells", default="", help="cells that may be added or removed (regex)")
    parser.add_argument("--out", help="copy of the report")
    args = parser.parse_args()
    start = time.time()

    names = layer_names(args.layers)
    named_here = {}
    for entry in args.name:
        match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", entry)
        if not match:
            stop(f"--name {entry}: expected LAYER/DATATYPE=NAME")
        key = (int(match.group(1)), int(match.group(2)))
        if key in names:
            stop(f"--name {entry}: the map already names {key[0]}/{key[1]} {names[key]}")
        named_here[key] = match.group(3)
    names.update(named_here)
    held = args.hold.replace(",", " ").split()
    unknown = [name for name in held if name not in names.values()]
    if unknown:
        stop(f"held masks that the map does not name: {', '.join(unknown)}")

    layout_base, top_base = read_layout(args.base, args.top)
    layout_new, top_new = read_layout(args.new, args.top)
    if top_base.name != top_new.name:
        stop(f"top cells differ: {top_base.name} and {top_new.name}")
    if abs(layout_base.dbu - layout_new.dbu) > 1e-12:
        stop(f"database units differ: {layout_base.dbu} and {layout_new.dbu}")
    dbu = layout_base.dbu
    keys = sorted(used_layers(layout_base) | used_layers(layout_new))
    findings = []
    lines = []

    # Cell list
    cells_base = {cell.name for cell in layout_base.each_cell() if cell.cell_index() != top_base.cell_index()}
    cells_new = {cell.name for cell in layout_new.each_cell() if cell.cell_index() != top_new.cell_index()}
    only_base = sorted(cells_base - cells_new)
    only_new = sorted(cells_new - cells_base)
    allowed = re.compile(args.allow_cells) if args.allow_cells else None
    if only_base or only_new:
        text = f"cell list differs: {len(only_base)} only in base ({' '.join(only_base[:20])}), " \
               f"{len(only_new)} only in new ({' '.join(only_new[:20])})"
        if allowed and all(allowed.fullmatch(name) for name in only_base + only_new):
            lines.append(f"{text}, accepted by --allow-cells '{args.allow_cells}'")
        else:
            lines.append(text)
            findings.append("cell list")
    else:
        lines.append(f"cell list: the same {len(cells_base)} cells")
    redrawn = sorted(name for name in cells_base & cells_new
                     if cell_differs(layout_base, layout_base.cell(name), layout_new, layout_new.cell(name), keys))
    if redrawn:
        lines.append(f"cells whose layout differs: {' '.join(redrawn)}")
        findings.append("cell layouts")

    # Placements
    # Any placed cell other than a via that moved, came or went changes the
    # base layers
    placed_base = placements(layout_base, top_base)
    placed_new = placements(layout_new, top_new)
    gone = placed_base - placed_new
    came = placed_new - placed_base
    via_names = {name for name, _ in list(gone) + list(came)
                 if is_via(layout_base if name in cells_base else layout_new, name, names)}
    counts = collections.defaultdict(lambda: [0, 0])
    for side, placed in enumerate((gone, came)):
        for (name, _), count in placed.items():
            counts[name][side] += count
    lines.append(f"placements: {sum(placed_base.values())} in base, {sum(placed_new.values())} in new, "
                 f"{sum(gone.values())} only in base, {sum(came.values())} only in new")
    for title, via in (("vias removed and added", True), ("other cells removed and added", False)):
        listed = [f"{name} -{count[0]} +{count[1]}" for name, count in sorted(counts.items()) if (name in via_names) == via]
        if listed:
            lines.append(f"{title}: {', '.join(listed)}")
            if not via:
                findings.append("placements")

    # Layers
    # The top cell's own shapes come from shapes() and not from
    # begin_shapes_rec, which would flatten every placed cell. The cells
    # are compared as placements above, and only the placements that differ
    # are flattened into their layers here.
    uses_base = layer_uses(layout_base, placed_base, keys)
    uses_new = layer_uses(layout_new, placed_new, keys)
    cache_base = {}
    cache_new = {}
    rows = []
    for key in keys:
        own_base = own_region(layout_base, top_base, key)
        own_new = own_region(layout_new, top_new, key)
        near = own_base ^ own_new
        near += placed_region(layout_base, key, list(gone.elements()), cache_base)
        near += placed_region(layout_new, key, list(came.elements()), cache_new)
        near.merge()
        if near.is_empty():
            xor = db.Region()
        else:
            xor = mask_near(layout_base, top_base, key, near) ^ mask_near(layout_new, top_new, key, near)
            xor.merge()
        texts_base = own_texts(layout_base, top_base, key)
        texts_new = own_texts(layout_new, top_new, key)
        texts = sum(((texts_base - texts_new) + (texts_new - texts_base)).values())
        rows.append((key, shape_count(layout_base, top_base, key), shape_count(layout_new, top_new, key),
                     uses_base[key], uses_new[key],
                     xor.area() * dbu * dbu, xor.count(), xor.bbox(), texts))

    # Report
    report = [f"base: {args.base}", f"new:  {args.new}", f"top:  {top_base.name}, layer names from {args.layers}"]
    if named_here:
        report.append("named here, not by the map: " + ", ".join(f"{key[0]}/{key[1]} {name}" for key, name in sorted(named_here.items())))
    report.append("")
    report.append(f"{'Layer':8} {'Mask':14} {'Shapes base':>11} {'Shapes new':>10} {'Placed base':>11} {'Placed new':>10} "
                  f"{'XOR um2':>10} {'XOR polys':>9} {'Texts':>5}  XOR box (um)")
    changed = []
    unchanged = []
    for key, shapes_base, shapes_new, uses_base, uses_new, area, count, box, texts in rows:
        label = names.get(key, f"{key[0]}/{key[1]}")
        extent = "-" if box.empty() else str(box.to_dtype(dbu))
        report.append(f"{key[0]:>3}/{key[1]:<4} {label:14} {shapes_base:11} {shapes_new:10} {uses_base:11} {uses_new:10} "
                      f"{area:10.4f} {count:9} {texts:5}  {extent}")
        (changed if count or texts else unchanged).append(label)
    report.append("")
    report.extend(lines)
    unnamed = [f"{key[0]}/{key[1]}" for key in keys if key not in names]
    if unnamed:
        report.append(f"layers the map does not name: {', '.join(unnamed)}")
        findings.append("unnamed layers")
    report.append(f"changed masks: {', '.join(changed) or 'none'}")
    report.append(f"unchanged masks: {', '.join(unchanged) or 'none'}")
    if held:
        moved_held = [name for name in held if name in changed]
        if moved_held:
            report.append(f"held layers changed: {', '.join(moved_held)}")
            findings.append("held layers")
        else:
            report.append(f"held layers unchanged: {', '.join(held)}")
    report.append(f"result: {'FAIL (' + ', '.join(findings) + ')' if findings else 'PASS'}, {time.time() - start:.0f} s")

    text = "\n".join(report) + "\n"
    print(text, end="")
    if args.out:
        os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
        with open(args.out, "w") as out:
            out.write(text)
    sys.exit(FINDING if findings else 0)


if __name__ == "__main__":
    main()
