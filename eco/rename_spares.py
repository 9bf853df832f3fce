#!/usr/bin/env python3
"""Copy of a netlist in which the spare flops taken by new registers carry the registers' names."""

import re
import sys


def main():
    netlist, renames, out = sys.argv[1:4]
    text = open(netlist).read()
    for line in open(renames):
        if not line.strip():
            continue
        spare, register = line.split()
        escaped = "\\" + register + " "
        text, count = re.subn(r"(?<=\s)" + re.escape(spare) + r"(?=\s)", lambda _: escaped, text)
        if count != 1:
            raise SystemExit(f"rename: {spare} found {count} times in {netlist}")
    open(out, "w").write(text)


if __name__ == "__main__":
    main()
