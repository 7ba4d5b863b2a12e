#!/usr/bin/env python3
# Base layout against a release record

import argparse
import hashlib
import re
import sys

HEADING = "Final DEFs"


def stop(message):
    print(f"FAIL: base: {message}")
    sys.exit(1)


def read_sums(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read the record {path}: {error.strerror}")

    # Find the section and the code block under it
    try:
        start = next(number for number, line in enumerate(lines[:-1])
                     if line.strip() == HEADING and re.match(r"^[-=~^]{3,}$", lines[number + 1].strip()))
    except StopIteration:
        stop(f"{path} has no section '{HEADING}'")
    try:
        block = next(number for number in range(start + 2, len(lines))
                     if lines[number].strip().startswith(".. code-block::"))
    except StopIteration:
        stop(f"{path} has no code block under '{HEADING}'")
    between = [line for line in lines[start + 2:block] if re.match(r"^[-=~^]{3,}$", line.strip())]
    if between:
        stop(f"{path}: the next section starts before the code block of '{HEADING}'")

    # Read the block's lines up to the first line that is not indented
    sums = {}
    for number in range(block + 1, len(lines)):
        line = lines[number]
        if not line.strip():
            continue
        if not line.startswith(" "):
            break
        fields = line.split()
        if fields[0] == "level" and fields[1:] == ["md5", "of", "final.def"]:
            continue
        if len(fields) != 2 or not re.fullmatch(r"[0-9a-f]{32}", fields[1]):
            stop(f"{path}:{number + 1}: cannot read the line '{line.strip()}'")
        if fields[0] in sums:
            stop(f"{path}:{number + 1}: {fields[0]} is given twice")
        sums[fields[0]] = fields[1]
    if not sums:
        stop(f"{path}: the code block under '{HEADING}' gives no sum")
    return sums


def md5_of(path):
    digest = hashlib.md5()
    try:
        with open(path, "rb") as file:
            for chunk in iter(lambda: file.read(1 << 20), b""):
                digest.update(chunk)
    except OSError as error:
        stop(f"cannot read the DEF {path}: {error.strerror}")
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Compare a final DEF with its md5 sum in a release record")
    parser.add_argument("--record", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    sums = read_sums(args.record)
    print(f"base: {args.record} gives the sums of {', '.join(sorted(sums))}")
    if args.level not in sums:
        stop(f"{args.record} gives no sum for {args.level}")
    expected = sums[args.level]

    print(f"base: md5 of {args.def_file}")
    found = md5_of(args.def_file)
    print(f"base: {args.level} {found}, record {expected}")
    if found != expected:
        stop(f"{args.def_file} differs from {args.level} of {args.record}")
    print("base: PASS")


if __name__ == "__main__":
    main()
