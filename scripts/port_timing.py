#!/usr/bin/env python3
"""Port timing of mpe_top by edge, from the flat runs of its boundary paths.

Reads the figures that make check-top-model writes for each corner
(flat_func_CORNER.figures: the worst setup and hold slack of each port in ps,
flat through both levels on the sign-off parasitics, with the port budgets of
the cluster's constraints counted from the edge at the clock port) and
prints, for each edge of the block and each direction, the worst setup slack at the slow corner and
the worst hold slack at the fast one. A missing file, an unparsed line or a
port outside the edges fails.
"""

import argparse
import sys

# Edges of the block and their port prefixes, as the interface description
# places them
EDGES = [
    ("west", "op_, cmd_", ("op_", "cmd_")),
    ("east", "res_", ("res_",)),
    ("south, APB", "apb_p", ("apb_p",)),
    ("south, scan", "scan_", ("scan_",)),
    ("south, resets", "core_rst_n, apb_rst_n", ("core_rst_n", "apb_rst_n")),
]


def fail(message):
    print(f"FAIL: port timing: {message}")
    sys.exit(1)


def read_figures(path):
    ports = {}
    header = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] in ("corner", "mode", "source"):
            header[fields[0]] = " ".join(fields[1:])
        elif fields[0] == "port" and len(fields) == 5:
            name, direction, setup, hold = fields[1:]
            try:
                values = [None if value == "none" else float(value) for value in (setup, hold)]
            except ValueError:
                fail(f"{path}:{number}: unparsed slack in '{line}'")
            ports[name] = (direction, *values)
        elif fields[0] in ("arc", "clock"):
            continue
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")
    for key in ("corner", "mode"):
        if key not in header:
            fail(f"{path} has no {key} line")
    if not ports:
        fail(f"{path} has no port lines")
    return header, ports


def edge_of(port):
    for edge, _, prefixes in EDGES:
        if port.startswith(prefixes):
            return edge
    return None


def worst(ports, edge, direction, index):
    found = [
        (values[index], name)
        for name, values in ports.items()
        if values[0] == direction and edge_of(name) == edge and values[index] is not None
    ]
    return min(found) if found else None


def cell(entry):
    return "-" if entry is None else f"{entry[0]:+.1f} ({entry[1]})"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slow", required=True, help="flat figures at the slow corner")
    parser.add_argument("--fast", required=True, help="flat figures at the fast corner")
    args = parser.parse_args()
    slow_header, slow = read_figures(args.slow)
    fast_header, fast = read_figures(args.fast)
    if slow_header["corner"] != "ss" or fast_header["corner"] != "ff":
        fail(f"corners are {slow_header['corner']} and {fast_header['corner']}, not ss and ff")

    clocks = {name for name, values in slow.items() if values[0] == "clock"}
    stray = sorted(name for name in slow if name not in clocks and edge_of(name) is None)
    if stray:
        fail(f"ports on no edge: {', '.join(stray)}")

    print(f"port timing: worst slack in ps, flat through both levels, mode {slow_header['mode']}, "
          f"budgets counted from the edge at the clock port")
    print(f"port timing: from {slow_header.get('source', '?')} at SS and {fast_header.get('source', '?')} at FF")
    print(f"{'edge':<15} {'ports':<22} {'input setup at SS':<30} {'input hold at FF':<30} "
          f"{'output setup at SS':<30} {'output hold at FF':<30}")
    for edge, names, _ in EDGES:
        print(f"{edge:<15} {names:<22} {cell(worst(slow, edge, 'input', 1)):<30} "
              f"{cell(worst(fast, edge, 'input', 2)):<30} {cell(worst(slow, edge, 'output', 1)):<30} "
              f"{cell(worst(fast, edge, 'output', 2)):<30}")
    untimed = sorted(name for name, values in slow.items()
                     if values[0] != "clock" and values[1] is None and values[2] is None)
    print(f"port timing: {len(untimed)} ports untimed at SS (static or unread in this mode)")


if __name__ == "__main__":
    main()
