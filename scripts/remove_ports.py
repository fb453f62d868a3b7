#!/usr/bin/env python3
# ==============================================================================
# remove_ports.py : copy of a flat netlist without some output ports
# ==============================================================================
"""Write a flat Verilog netlist to stdout with the named ports turned into wires.

Scan outputs exist only in the stitched netlist, so the equivalence check
compares a copy in which they are plain internal nets.
"""

import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: remove_ports.py NETLIST.v PORT...")
    text = open(sys.argv[1]).read()
    for port in sys.argv[2:]:
        header = re.search(r"\bmodule\s+\w+\s*\((.*?)\);", text, re.S)
        if not header:
            sys.exit("remove_ports.py: no module header")
        ports = [name.strip() for name in header.group(1).split(",")]
        if port not in ports:
            sys.exit(f"remove_ports.py: no port {port}")
        ports.remove(port)
        text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.M)
        if count != 1:
            sys.exit(f"remove_ports.py: no output declaration of {port}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
