#!/usr/bin/env python3
"""Top bump sites and their feed points."""

import argparse
from pathlib import Path

DIE_WIDTH = 500.0
DIE_HEIGHT = 232.0
BUMP_PITCH = 50.0
PAD_SIZE = 16.0
STRAP_WIDTH = 2.0
STRAP_PITCH = 4.2
STRAPS_PER_GROUP = 5

# The two rails are offset by half a pitch in x and y. The grid drops straps
# that stand 2 um apart or less, and the rule allows 2 um of width, so straps
# of 2 um repeat every 4.2 um, five to a bump row or column, and the three
# whose full width lies under a pad feed it.
ORIGINS = {"VDD": (25.0, 16.0), "VSS": (50.0, 41.0)}


def sites(origin):
    x0, y0 = origin
    half = PAD_SIZE / 2
    found = []
    y = y0
    while y + half <= DIE_HEIGHT:
        x = x0
        while x + half <= DIE_WIDTH:
            if x - half >= 0 and y - half >= 0:
                found.append((x, y))
            x += BUMP_PITCH
        y += BUMP_PITCH
    return found


def strap_centres(centre):
    first = centre - STRAP_PITCH * (STRAPS_PER_GROUP - 1) / 2
    found = [first + STRAP_PITCH * k for k in range(STRAPS_PER_GROUP)]
    return [x for x in found if abs(x - centre) + STRAP_WIDTH / 2 <= PAD_SIZE / 2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tcl", type=Path, required=True)
    parser.add_argument("--toml", type=Path, required=True)
    args = parser.parse_args()

    bumps = {net: sites(origin) for net, origin in ORIGINS.items()}

    # Write the sites and the strap pattern for the power grid script
    lines = ["# Top bump sites, written by scripts/make_top_bumps.py", ""]
    lines.append(f"set bump_pitch {BUMP_PITCH}")
    lines.append(f"set bump_pad {PAD_SIZE}")
    lines.append(f"set bump_strap_width {STRAP_WIDTH}")
    lines.append(f"set bump_strap_pitch {STRAP_PITCH}")
    lines.append(f"set bump_straps {STRAPS_PER_GROUP}")
    for net, origin in ORIGINS.items():
        lines.append(f"set bump_origin({net}) {{{origin[0]} {origin[1]}}}")
    for net, found in bumps.items():
        points = " ".join(f"{{{x} {y}}}" for x, y in found)
        lines.append(f"set bump_sites({net}) {{{points}}}")
    args.tcl.write_text("\n".join(lines) + "\n")

    # Feed each rail on its M9 straps under every pad, at the pad's centre and
    # a quarter pad above and below it
    toml = ["# Bump feed points of mpe_top, written by scripts/make_top_bumps.py", "", "[power]"]
    for net, found in bumps.items():
        points = []
        for x, y in found:
            for strap_x in strap_centres(x):
                for dy in (-PAD_SIZE / 4, 0.0, PAD_SIZE / 4):
                    points.append(f'["M9", {strap_x:.3f}, {y + dy:.3f}]')
        toml.append(f"sources.{net} = [")
        toml.extend(f"    {point}," for point in points)
        toml.append("]")
    args.toml.write_text("\n".join(toml) + "\n")

    for net, found in bumps.items():
        print(f"{net}: {len(found)} bumps")


if __name__ == "__main__":
    main()
