#!/usr/bin/env python3
"""Partition view for the top's clock tree"""

import os
import re
import sys


def fail(message):
    print(f"partition_cts_view: {message}", file=sys.stderr)
    sys.exit(1)


def read_latency(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as file:
        fields = file.read().split()
    if fields == ["core_clk", "ideal"]:
        return None
    if len(fields) != 3 or fields[0] != "core_clk":
        fail(f"{path} does not hold 'core_clk MEAN COUNT'")
    mean = float(fields[1])
    count = int(fields[2])
    if count < 1 or not 0.0 < mean < 2000.0:
        fail(f"{path} gives {mean} ps over {count} registers")
    return mean


def values(text):
    return [float(item) for item in text.split(",")]


def main():
    if len(sys.argv) != 4:
        fail("usage: partition_cts_view.py VIEW.lib LATENCY OUT.lib")
    view_path, latency_path, out_path = sys.argv[1:]
    mean = read_latency(latency_path)
    with open(view_path) as file:
        text = file.read()

    # Keep the view of a partition without a clock tree as it is
    if mean is None:
        with open(out_path, "w") as file:
            file.write(text)
        print(f"partition_cts_view: {out_path}: the partition's clock is ideal, so the view is copied unchanged")
        return

    # Find the clock pin and its two clock tree path arcs
    pin = re.search(r'pin\("core_clk"\)\s*\{', text)
    if not pin:
        fail(f"{view_path} has no pin core_clk")
    end = text.find('pin("', pin.end())
    end = len(text) if end < 0 else end
    body = text[pin.end():end]
    arc = r'timing_type : {kind}_clock_tree_path;\s*cell_rise\((\w+)\) \{{\s*values\("([^"]*)"\);\s*\}}\s*cell_fall\((\w+)\) \{{\s*values\("([^"]*)"\);'
    latest = re.search(arc.format(kind="max"), body)
    earliest = re.search(arc.format(kind="min"), body)
    if not latest or not earliest:
        fail(f"{view_path} lacks a min or max clock tree path arc on core_clk")

    # Move the latest arc's tables to the mean, and give both arcs those tables
    # The tree then balances each partition to its registers, not to its latest
    # clock pin, which is a memory's. The slew dependence stays the view's.
    rise = values(latest.group(2))
    fall = values(latest.group(4))
    shift = mean - rise[0]
    new_rise = ",".join(f"{value + shift:.2f}" for value in rise)
    new_fall = ",".join(f"{value + shift:.2f}" for value in fall)
    for match in sorted([latest, earliest], key=lambda item: item.start(), reverse=True):
        replaced = (body[match.start():match.start(2)] + new_rise + body[match.end(2):match.start(4)]
                    + new_fall + body[match.end(4):match.end()])
        body = body[:match.start()] + replaced + body[match.end():]

    with open(out_path, "w") as file:
        file.write(text[:pin.end()] + body + text[end:])
    print(f"partition_cts_view: {out_path}: clock tree path {rise[0]:.1f} ps moved to the register mean {mean:.1f} ps")


if __name__ == "__main__":
    main()
