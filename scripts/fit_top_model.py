#!/usr/bin/env python3
"""Fit the top's timing model to flat timing."""

import argparse
import re
import sys

SHIFTED_TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")


def fail(message):
    print(f"FAIL: fit top model: {message}")
    sys.exit(1)


def read_figures(path):
    """Port and per-clock slacks: {(port, clock): (max, min)}, clock 'all' for the worst."""
    slacks = {}
    header = {}
    directions = {}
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
        elif fields[0] in ("port", "clock") and len(fields) == 5:
            try:
                values = tuple(None if value == "none" else float(value) for value in fields[3:])
            except ValueError:
                fail(f"{path}:{number}: unparsed slack in '{line}'")
            if fields[0] == "port":
                directions[fields[1]] = fields[2]
                slacks[(fields[1], "all")] = values
            else:
                slacks[(fields[1], fields[2])] = values
        elif fields[0] == "arc":
            continue
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")
    for key in ("corner", "mode"):
        if key not in header:
            fail(f"{path} has no {key} line")
    return header, directions, slacks


def slack_of(slacks, port, clock, kind):
    values = slacks.get((port, clock))
    if values is None:
        return None
    return values[0] if kind in ("setup", "output_max") else values[1]


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    fail(f"timing group from line {start + 1} is not closed")


def shift_values(line, amount):
    return re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                  lambda number: f"{float(number.group(0)) + amount:.2f}", line)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--model", required=True, help="Liberty model to fit")
    parser.add_argument("--model-figures", required=True, help="figures of that model under the cluster constraints")
    parser.add_argument("--flat-figures", required=True, help="figures of flat timing under the same constraints")
    parser.add_argument("--guard", type=float, default=0.2, help="pessimism left at each arc, in ps")
    parser.add_argument("--library", help="library name of the written model")
    parser.add_argument("--out", required=True, help="fitted Liberty model")
    args = parser.parse_args()

    model_header, _, model = read_figures(args.model_figures)
    flat_header, flat_directions, flat = read_figures(args.flat_figures)
    for key in ("corner", "mode"):
        if model_header[key] != flat_header[key]:
            fail(f"the model figures are at {key} {model_header[key]} and the flat ones at {flat_header[key]}")
    print(f"fit top model: {args.model} at {flat_header['corner']} in {flat_header['mode']}")

    lines = open(args.model).read().split("\n")
    output = []
    pin = None
    shifted = dropped = 0
    largest = (0.0, "")
    problems = []
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r'\s*pin\s*\("?([^")]+)"?\)', line)
        if match:
            pin = match.group(1)
        if args.library and re.match(r"\s*library\s*\(", line):
            line = re.sub(r"\(.*\)", f"({args.library})", line, count=1)
        if not re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            output.append(line)
            index += 1
            continue

        # Take one timing group, and tell its kind and clock
        end = group_end(lines, index)
        group = lines[index:end + 1]
        index = end + 1
        text = "\n".join(group)
        timing_type = re.search(r"timing_type\s*:\s*(\w+)", text)
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', text)
        timing_type = timing_type.group(1) if timing_type else ""
        kind = {"setup_rising": "setup", "hold_rising": "hold"}.get(timing_type)
        if timing_type == "rising_edge":
            kind = "output_min" if "sdf_cond" in text else "output_max"
        if kind is None:
            output.extend(group)
            continue
        if related is None:
            fail(f"{pin}: a {timing_type} arc without a related pin")
        clock = related.group(1)

        # Shift the arc by the difference of its port and clock
        # The margin is flat less model slack, positive where the model is
        # safe. An earliest clock-to-output (the group with an sdf_cond)
        # moves down to gain margin, every other arc moves up. An arc whose
        # check flat timing does not time under the cluster constraints (a
        # reset's hold, a scan output's setup in func) is dropped.
        flat_slack = slack_of(flat, pin, clock, kind)
        model_slack = slack_of(model, pin, clock, kind)
        if flat_slack is None:
            print(f"fit top model: dropped the {kind} arc of {pin} to {clock}, which flat timing does not time")
            dropped += 1
            continue
        if model_slack is None:
            problems.append(f"{pin} has a {kind} path to {clock} flat and none through the model")
            output.extend(group)
            continue
        margin = flat_slack - model_slack
        amount = margin - args.guard if kind == "output_min" else args.guard - margin
        if abs(amount) > abs(largest[0]):
            largest = (amount, f"{kind} of {pin} to {clock}")
        table = None
        for part in group:
            match = re.match(r"\s*(\w+)\s*\(\s*\w*\s*\)\s*\{", part)
            if match:
                table = match.group(1) if match.group(1) in SHIFTED_TABLES else None
            if table and re.match(r'\s*(values\s*\()?\s*"', part):
                part = re.sub(r'"[^"]*"', lambda values: shift_values(values.group(0), amount), part)
            output.append(part)
        shifted += 1

    # Every flat check must have an arc in the model
    for (port, clock), values in sorted(flat.items()):
        if clock == "all" or flat_directions.get(port) == "clock":
            continue
        for kind, value in zip(("max", "min"), values):
            if value is not None and model.get((port, clock), (None, None))[0 if kind == "max" else 1] is None:
                problems.append(f"{port} has a {kind} path to {clock} flat and none through the model")
    for problem in sorted(set(problems)):
        print(f"FAIL: fit top model: {problem}")
    if problems:
        sys.exit(1)

    with open(args.out, "w") as file:
        file.write("\n".join(output))
    print(f"fit top model: shifted {shifted} arcs and dropped {dropped}; "
          f"largest shift {largest[0]:+.2f} ps, {largest[1]}; wrote {args.out}")


if __name__ == "__main__":
    main()
