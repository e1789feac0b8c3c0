#!/usr/bin/env python3
# ============================================================================
# remove_ports.py -- take output ports off a flat Verilog netlist
# ============================================================================
"""remove_ports.py NETLIST PORT... : print the netlist without those outputs.

Each port leaves the module's port list and becomes a wire, so eqcheck
compares the same outputs as the reference written with --remove-port.
"""

import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    for port in sys.argv[2:]:
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"remove_ports.py: {port} is not a port")
        names.remove(port)
        text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2%s;" % port, text)
        if count != 1:
            sys.exit(f"remove_ports.py: no output declaration of {port}")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
