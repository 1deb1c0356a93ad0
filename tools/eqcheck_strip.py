#!/usr/bin/env python3
# ==============================================================================
# eqcheck_strip.py
# Netlist copy without chosen output ports
# ==============================================================================
"""Copy a flat Verilog netlist with some outputs of its top turned into wires.

Usage: eqcheck_strip.py TOP IN.v OUT.v PORT [PORT ...]
"""

import re
import sys


def strip_ports(text, top, ports):
    header = re.compile(r"(\bmodule\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"eqcheck_strip: no module {top} in the netlist")

    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"eqcheck_strip: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:match.start(2)] + kept + text[match.end(2):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        text, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(2)}{port};", text, count=1)
        if count != 1:
            sys.exit(f"eqcheck_strip: no output declaration of {port}")
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__.strip())
    top, source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(strip_ports(text, top, ports))


if __name__ == "__main__":
    main()
