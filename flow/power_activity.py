#!/usr/bin/env python3
"""Net activity of one scope of a SAIF file, as a table for the timer.

Reads the NET section of the scope that holds the design's nets (the
simulator writes each cell's own pins in scopes below it, which are not
read) and writes one line per net: its name, its transitions per clock
period and the share of time it is high. Names are unescaped (SAIF escapes
'[', ']', '.' and '$' with a backslash). Fails on a missing or empty file,
a scope that is not found, a line that is not parsed, nets that are X or Z
for the whole run over the bound (registers that are never loaded stay X
in four states; they are counted as still), or too few nets.
"""

import argparse
import re
import sys

NET = re.compile(r"^\((\S+)((?:\s*\((?:T0|T1|TX|TZ|TB|TC|IG)\s+\d+\))+)\)\s*$")
FIELD = re.compile(r"\((T0|T1|TX|TZ|TB|TC|IG)\s+(\d+)\)")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--saif", required=True)
    parser.add_argument("--scope", required=True, help="instance path, such as lomnica_pucch_tb/dut")
    parser.add_argument("--period-ps", type=float, required=True, help="clock period that activity is counted in")
    parser.add_argument("--min-nets", type=int, default=1000)
    parser.add_argument("--max-unknown-share", type=float, default=0.02,
                        help="largest share of the nets that may be X or Z for the whole run")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        text = open(args.saif).read().splitlines()
    except OSError as error:
        sys.exit(f"power_activity: no activity file: {error}")
    if not text:
        sys.exit(f"power_activity: {args.saif} is empty")

    duration = None
    timescale = None
    for line in text[:40]:
        match = re.match(r"^\(DURATION\s+(\d+)\)", line.strip())
        if match:
            duration = int(match.group(1))
        match = re.match(r"^\(TIMESCALE\s+(\d+)\s*(\w+)\)", line.strip())
        if match:
            timescale = (int(match.group(1)), match.group(2))
    if duration is None or timescale is None:
        sys.exit(f"power_activity: {args.saif} has no DURATION or TIMESCALE")
    scale_ps = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}[timescale[1]] * timescale[0]
    periods = duration * scale_ps / args.period_ps

    # Find the scope: nested INSTANCE lines, one name each
    wanted = args.scope.split("/")
    path = []
    start = None
    for number, line in enumerate(text):
        stripped = line.strip()
        match = re.match(r"^\(INSTANCE\s+(\S+)\s*$", stripped)
        if match:
            path.append(unescape(match.group(1)))
            if path == wanted:
                start = number + 1
                break
            continue
    if start is None:
        sys.exit(f"power_activity: scope {args.scope} not found in {args.saif}")
    if text[start].strip() != "(NET":
        sys.exit(f"power_activity: scope {args.scope} has no NET section first")

    rows = []
    unknown = []
    for number in range(start + 1, len(text)):
        stripped = text[number].strip()
        if stripped == ")":
            break
        match = NET.match(stripped)
        if not match:
            sys.exit(f"power_activity: line {number + 1} not parsed: {stripped[:80]}")
        fields = {key: int(value) for key, value in FIELD.findall(match.group(2))}
        t0, t1, tc = fields.get("T0", 0), fields.get("T1", 0), fields.get("TC", 0)
        tx = fields.get("TX", 0) + fields.get("TZ", 0)
        name = unescape(match.group(1))
        if t0 + t1 == 0:
            unknown.append(name)
        duty = t1 / (t0 + t1) if t0 + t1 else 0.0
        rows.append((name, tc / periods, duty))
    else:
        sys.exit(f"power_activity: NET section of {args.scope} not closed")

    if len(rows) < args.min_nets:
        sys.exit(f"power_activity: {len(rows)} nets in {args.scope}, fewer than {args.min_nets}")
    if len(unknown) > args.max_unknown_share * len(rows):
        sys.exit(f"power_activity: {len(unknown)} of {len(rows)} nets are X or Z for the whole run, "
                 f"over {args.max_unknown_share:.0%}; first {unknown[0]}")
    with open(args.out, "w") as out:
        out.write(f"# written by flow/power_activity.py from {args.saif}, scope {args.scope}, "
                  f"{periods:.0f} periods of {args.period_ps} ps\n")
        for name, activity, duty in rows:
            out.write(f"{name}\t{activity:.6g}\t{duty:.6g}\n")
    print(f"power_activity: {len(rows)} nets over {periods:.0f} periods of {args.period_ps} ps; "
          f"{len(unknown)} X or Z for the whole run (registers never loaded), counted as still")


if __name__ == "__main__":
    main()
