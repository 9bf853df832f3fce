#!/usr/bin/env python3
"""Two power breakdowns of flow/power_breakdown.py side by side: by class,
by unit, and the registers clocked on every cycle, with the change in mW
and the standard cells' power against the target of at least 15% below the
first. The RAM macros are shown apart and do not count in the target.
"""

import argparse
import json
import sys

CLASSES = ["clock tree", "clock gates", "register clock", "register data", "combinational", "RAM macros"]
TARGET = 0.15


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        before, after = json.load(open(args.before)), json.load(open(args.after))
    except (OSError, ValueError) as error:
        sys.exit(f"power_compare: {error}")

    def total(figures, kind):
        values = figures["classes_mw"][kind]
        return values["internal"] + values["switching"] + values["leakage"]

    lines = [f"Power at the workload (TT): {after['label']} against {before['label']}",
             "written by flow/power_compare.py from two breakdowns of flow/power_breakdown.py (make power-compare)", "",
             f"{'class (mW)':16} {'before':>8} {'after':>8} {'change':>8}"]
    for kind in CLASSES:
        one, two = total(before, kind), total(after, kind)
        lines.append(f"{kind:16} {one:8.3f} {two:8.3f} {two - one:+8.3f}")
    one, two = before["cells_mw"], after["cells_mw"]
    cut = 1 - two / one
    lines.append(f"{'standard cells':16} {one:8.3f} {two:8.3f} {two - one:+8.3f}  ({-cut:+.1%})")
    lines.append(f"{'total':16} {before['total_mw']:8.3f} {after['total_mw']:8.3f} {after['total_mw'] - before['total_mw']:+8.3f}")
    lines += ["", f"{'unit (mW, cells)':16} {'before':>8} {'after':>8} {'change':>8}"]
    units = sorted(set(before["units_mw"]) | set(after["units_mw"]))

    def cells(figures, unit):
        return sum(value for kind, value in figures["units_mw"].get(unit, {}).items() if kind != "RAM macros")

    for unit in sorted(units, key=lambda name: cells(after, name) - cells(before, name)):
        lines.append(f"{unit:16} {cells(before, unit):8.3f} {cells(after, unit):8.3f} {cells(after, unit) - cells(before, unit):+8.3f}")
    lines += ["", f"{'ungated registers':18} {'before':>7} {'after':>7}"]
    for unit in sorted(set(before["ungated"]) | set(after["ungated"])):
        lines.append(f"{unit:18} {before['ungated'].get(unit, 0):7d} {after['ungated'].get(unit, 0):7d}")
    lines += ["", f"target: standard cells at least {TARGET:.0%} below: {one * (1 - TARGET):.3f} mW or less; "
              f"measured {two:.3f} mW, {cut:.1%} below: {'MET' if cut >= TARGET else 'MISSED'}"]
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
