#!/usr/bin/env python3
"""Copy of a flat gate netlist with output ports turned into plain wires, for the equivalence check."""
import re
import sys

netlist, names = sys.argv[1], sys.argv[2:]
text = open(netlist).read()
for name in names:
    text, declared = re.subn(r"^(\s*)output(\s+\[[^\]]*\])?\s+%s\s*;" % re.escape(name), r"\1wire\2 %s;" % name, text, flags=re.M)
    if declared != 1:
        sys.exit(f"{netlist}: output {name} declared {declared} times")
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",") if port.strip() != name]
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
sys.stdout.write(text)
