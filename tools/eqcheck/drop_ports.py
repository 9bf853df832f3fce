#!/usr/bin/env python3
"""Copy a flat netlist for the equivalence check, turning named output ports of the top into plain wires."""

import re
import sys


def drop_ports(text, top, names):
    header = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_ports: no module {top} in the netlist")
    for name in names:
        ports = [port.strip() for port in header[1].split(",")]
        if name not in ports:
            sys.exit(f"drop_ports: {top} has no port {name}")
        kept = ", ".join(port for port in ports if port != name)
        text = text[:header.start(1)] + kept + text[header.end(1):]
        header = re.search(rf"\bmodule\s+\\?{re.escape(top)}\s*\((.*?)\);", text, re.S)
        body = header.end()
        declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", re.M)
        found = declaration.search(text, body)
        if not found:
            sys.exit(f"drop_ports: no output declaration of {name}")
        text = text[:found.start()] + f"{found[1]}wire{found[2].replace('wire', '', 1)}{name};" + text[found.end():]
    return text


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: drop_ports.py NETLIST COPY TOP [PORT ...]")
    source, copy, top, names = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as file:
        text = file.read()
    with open(copy, "w") as file:
        file.write(drop_ports(text, top, names))


if __name__ == "__main__":
    main()
