#!/usr/bin/env python3
"""What each unit does in each cycle of an issue, from the RTL at the workload.

'monitor' writes a second top module for the simulator. It reads the clock
gates' enables and the RAMs' chip enables by hierarchical names under the
bench's design instance, and at each rising core clock counts, for each
cycle of the issue interval (cycle 0 is the issue), how often each was
high. Cycles after the last cycle of an interval, until the next issue, are
counted as idle. The gates are listed from the layout's clock gate cells
(flow/power_breakdown.tcl's gates.tsv), whose names end in the RTL's
instance path and '.u_icg'.

'report' turns the monitor's lines into a table: one row per enable, with
its share of issue cycles and of idle cycles, and a strip of the interval
in which each character is a cycle: '#' enabled in 90% of issues or more,
'+' in 10% or more, '.' in fewer, ' ' never. Fails on a missing or short
log.
"""

import argparse
import re
import sys


def monitor(args):
    names = []
    for line in open(args.gates):
        fields = line.rstrip("\n").split("\t")
        if fields[0] in ("gate",) or line.startswith("#"):
            continue
        if not fields[0].endswith(".u_icg"):
            sys.exit(f"issue_profile: clock gate {fields[0]} does not end in .u_icg")
        names.append(("gate", fields[0][: -len(".u_icg")]))
    for ram in args.rams.split(","):
        names.append(("ram", ram))
    if not names:
        sys.exit("issue_profile: no enables to watch")
    dut = args.dut
    signals = []
    for kind, path in names:
        signals.append(f"{dut}.{path}.{'en' if kind == 'gate' else 'ce'}")
    lines = [
        "// Written by flow/issue_profile.py: enables in each cycle of the issue interval",
        "module issue_profile;",
        f"  localparam int N = {len(names)};",
        f"  localparam int P = {args.cycles};",
        "  int unsigned phase = P;",
        "  int unsigned seen [P + 1];",
        "  int unsigned on [N][P + 1];",
        "  logic [N-1:0] en;",
        "  assign en = {",
        ",\n".join(f"    {signal}" for signal in reversed(signals)),
        "  };",
        f"  always @(posedge {dut}.core_clk) begin",
        f"    if ({dut}.{args.issue} === 1'b1) phase = 0;",
        "    else if (phase < P) phase = phase + 1;",
        "    seen[phase]++;",
        "    for (int i = 0; i < N; i++) if (en[i] === 1'b1) on[i][phase]++;",
        "  end",
        "  final begin",
        "    string line;",
        "    line = \"PROFILE seen\";",
        "    for (int p = 0; p <= P; p++) line = {line, $sformatf(\" %0d\", seen[p])};",
        "    $display(\"%s\", line);",
        "    for (int i = 0; i < N; i++) begin",
        "      line = $sformatf(\"PROFILE %0d\", i);",
        "      for (int p = 0; p <= P; p++) line = {line, $sformatf(\" %0d\", on[i][p])};",
        "      $display(\"%s\", line);",
        "    end",
        "  end",
        "endmodule",
    ]
    open(args.out, "w").write("\n".join(lines) + "\n")
    open(args.out + ".names", "w").write("".join(f"{kind}\t{path}\n" for kind, path in names))


def report(args):
    names = [line.rstrip("\n").split("\t") for line in open(args.names)]
    try:
        log = open(args.log).read().splitlines()
    except OSError as error:
        sys.exit(f"issue_profile: {error}")
    seen = None
    counts = {}
    for line in log:
        if not line.startswith("PROFILE "):
            continue
        fields = line.split()
        if fields[1] == "seen":
            seen = [int(value) for value in fields[2:]]
        else:
            counts[int(fields[1])] = [int(value) for value in fields[2:]]
    if seen is None or len(counts) != len(names):
        sys.exit(f"issue_profile: {args.log} holds {len(counts)} of {len(names)} profiles")
    cycles = len(seen) - 1
    issues = seen[0]
    if issues == 0:
        sys.exit("issue_profile: no issue was seen")
    out = [f"Enables in each cycle of the issue interval ({cycles} cycles, {issues} issues, "
           f"{seen[cycles]} idle cycles), from {args.label}",
           "written by flow/issue_profile.py from the simulator's run of its monitor (make issue-profile)",
           "'#' high in 90% of issues or more, '+' 10% or more, '.' fewer, ' ' never; cycle 0 is the issue",
           "",
           f"{'kind':4} {'enable':54} {'issue':>6} {'idle':>6}  strip"]
    for index, (kind, path) in enumerate(names):
        row = counts[index]
        busy = sum(row[:cycles]) / max(1, sum(seen[:cycles]))
        idle = row[cycles] / seen[cycles] if seen[cycles] else 0.0
        strip = ""
        for phase in range(cycles):
            share = row[phase] / seen[phase] if seen[phase] else 0.0
            strip += "#" if share >= 0.9 else "+" if share >= 0.1 else "." if share > 0 else " "
        out.append(f"{kind:4} {path:54} {busy:6.1%} {idle:6.1%}  |{strip}|")
    open(args.out, "w").write("\n".join(out) + "\n")
    print("\n".join(out))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("monitor")
    make.add_argument("--gates", required=True)
    make.add_argument("--rams", required=True, help="RAM wrapper instances, comma-separated")
    make.add_argument("--dut", default="lomnica_pucch_tb.dut")
    make.add_argument("--issue", default="issue_valid")
    make.add_argument("--cycles", type=int, default=96)
    make.add_argument("--out", required=True)
    table = commands.add_parser("report")
    table.add_argument("--names", required=True)
    table.add_argument("--log", required=True)
    table.add_argument("--label", required=True)
    table.add_argument("--out", required=True)
    args = parser.parse_args()
    monitor(args) if args.command == "monitor" else report(args)


if __name__ == "__main__":
    main()
