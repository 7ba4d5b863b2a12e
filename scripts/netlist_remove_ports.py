#!/usr/bin/env python3
"""Netlist port removal"""

import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: netlist_remove_ports.py NETLIST OUTPUT PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()

    # Drop the ports from the module header
    header = re.search(r"module\s+\w+\s*\(([^;]*)\)\s*;", text)
    if not header:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"{source}: no port {' '.join(sorted(missing))}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Turn their declarations into wires
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;",
                              rf"\1wire\2{port};", text, count=1, flags=re.MULTILINE)
        if count != 1:
            sys.exit(f"{source}: no output declaration of {port}")
    open(target, "w").write(text)
    print(f"Removed {' '.join(sorted(ports))} from {target}")


if __name__ == "__main__":
    main()
