#!/usr/bin/env python3
"""Copy of a patched netlist whose spare flops carry the names of the registers that they became."""

import re
import sys

netlist, pairs, out = sys.argv[1:4]
text = open(netlist).read()
for line in open(pairs):
    if not line.strip():
        continue
    spare, register = line.split()
    text, count = re.subn(rf"(?m)^(\s*\S+\s+){re.escape(spare)}(\s*\()",
                          lambda match: f"{match.group(1)}\\{register} {match.group(2)}", text)
    if count != 1:
        sys.exit(f"proof_names: {spare} found {count} times in {netlist}")
open(out, "w").write(text)
