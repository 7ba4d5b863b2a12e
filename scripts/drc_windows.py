#!/usr/bin/env python3
# Windows with new metal and the DRC draws that judged them

import argparse
import glob
import json
import math
import os
import re
import subprocess
import sys
import tempfile

import klayout.db as kdb
import klayout.rdb as krdb

# GDS layers of the routing layers and cuts, as the kit's layer map gives them
METAL = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0),
         "M8": (80, 0), "M9": (90, 0)}
CUT = {"VIA12": (21, 0), "VIA23": (25, 0), "VIA34": (35, 0), "VIA45": (45, 0), "VIA56": (55, 0), "VIA67": (65, 0),
       "VIA78": (75, 0), "VIA89": (85, 0)}

# Layers that every cell row draws, which place a clip on the die
ROW_LAYERS = {(1, 0), (2, 0)}

# Nominal window edge of the sign-off's DRC sample, in um, and the windows
# that one draw judges at the top
WINDOW_UM = 10.0
WINDOW_SAMPLE = 240

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


# Read a DEF's units, die and the routing of each net
def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = {}
    for block in text[start:end].split(";\n"):
        match = re.search(r"^\s*- (\S+)", block, re.M)
        if match:
            nets[match.group(1)] = block
    return units, die, nets


# Wire segments, patches and vias of a net's routing, in DEF units
def net_shapes(block):
    shapes = set()
    for statement in re.split(r"\s(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s", " " + block)[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = tokens[0]
        x = y = None
        after_rect = False
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                index = close + 1
                if after_rect:
                    dx1, dy1, dx2, dy2 = (int(v) for v in values)
                    shapes.add(("rect", layer, x + dx1, y + dy1, x + dx2, y + dy2))
                    after_rect = False
                    continue
                new_x = x if values[0] == "*" else int(values[0])
                new_y = y if values[1] == "*" else int(values[1])
                if x is not None and (new_x, new_y) != (x, y):
                    shapes.add(("wire", layer, min(x, new_x), min(y, new_y), max(x, new_x), max(y, new_y)))
                x, y = new_x, new_y
            elif token == "RECT":
                after_rect = True
                index += 1
            elif token in CUT or re.match(r"VIA\d\d", token):
                shapes.add(("via", token[:5], x, y, x, y))
                index += 1
            else:
                index += 1
    return shapes


# Window grid of the die: WINDOW_UM nominal, the die split evenly
def window_grid(die, units):
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    columns = math.ceil(width / WINDOW_UM - 1e-9)
    rows = math.ceil(height / WINDOW_UM - 1e-9)
    return columns, rows, width / columns, height / rows


def window_box(window, grid):
    _, _, step_x, step_y = grid
    column, row = window
    return (column * step_x, row * step_y, (column + 1) * step_x, (row + 1) * step_y)


# New pieces of metal in each window, clipped to it, in um
def new_metal(base_def, revised_def):
    units, die, base_nets = read_def(base_def)
    revised_units, revised_die, revised_nets = read_def(revised_def)
    if (units, die) != (revised_units, revised_die):
        fail("the two DEFs differ in units or die")
    grid = window_grid(die, units)
    windows = {}
    for name, block in revised_nets.items():
        if base_nets.get(name) == block:
            continue
        added = net_shapes(block) - net_shapes(base_nets.get(name, ""))
        for kind, layer, x1, y1, x2, y2 in added:
            box = tuple(v / units for v in (x1, y1, x2, y2))
            key = layer if kind != "via" else layer
            for column in range(int(box[0] // grid[2]), int(box[2] // grid[2]) + 1):
                for row in range(int(box[1] // grid[3]), int(box[3] // grid[3]) + 1):
                    if not (0 <= column < grid[0] and 0 <= row < grid[1]):
                        continue
                    edge = window_box((column, row), grid)
                    piece = (max(box[0], edge[0]), max(box[1], edge[1]), min(box[2], edge[2]), min(box[3], edge[3]))
                    if piece[0] > piece[2] or piece[1] > piece[3]:
                        continue
                    entry = windows.setdefault((column, row), {"pieces": [], "nets": set()})
                    entry["pieces"].append((kind, key, piece))
                    entry["nets"].add(name)
    return grid, windows


def gds_layer(kind, key):
    if kind == "via":
        return CUT.get(key)
    return METAL.get(key)


# A small box on a piece's centre line, which a clip holding the piece covers
def probe(piece):
    x1, y1, x2, y2 = piece
    return ((x1 + x2) / 2 - 0.002, (y1 + y2) / 2 - 0.002, (x1 + x2) / 2 + 0.002, (y1 + y2) / 2 + 0.002)


# Place each clip of a draw on the window it overlaps most, and read its layers
# A sample is a draw stopped once its clips were written: its clips are
# placed, but it judges nothing
def read_draw(folder, grid, wanted, sample=False):
    report = os.path.join(folder, "report.json")
    if sample:
        data = {"checks": {"drc": {"status": "stopped"}}}
    elif not os.path.isfile(report):
        fail(f"{folder} has no report.json")
        return None
    else:
        data = json.load(open(report))
    drc = data.get("checks", {}).get("drc")
    if not drc:
        fail(f"{report} has no drc check")
        return None
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")),
                   key=lambda path: int(re.findall(r"window(\d+)", path)[-1]))
    if not clips:
        fail(f"{folder}/drc holds no window clips")
        return None
    placed = {}
    for clip in clips:
        layout = kdb.Layout()
        layout.read(clip)
        top = layout.top_cell()
        rows = kdb.Region()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) in ROW_LAYERS:
                rows += kdb.Region(top.begin_shapes_rec(index))
        if rows.is_empty():
            continue
        bbox = rows.bbox()
        unit = layout.dbu
        box = (bbox.left * unit, bbox.bottom * unit, bbox.right * unit, bbox.top * unit)
        best = None
        for column in range(grid[0]):
            for row in range(grid[1]):
                edge = window_box((column, row), grid)
                overlap = max(0.0, min(box[2], edge[2]) - max(box[0], edge[0])) \
                    * max(0.0, min(box[3], edge[3]) - max(box[1], edge[1]))
                if best is None or overlap > best[0]:
                    best = (overlap, (column, row))
        if best[1] in wanted:
            placed[best[1]] = (clip, layout)
    return {"status": drc.get("status"), "clips": len(clips), "placed": placed,
            "seed": data.get("inputs", {}).get("seed")}


# Tell whether a clip holds every new piece of its window
def covers(layout, pieces):
    top = layout.top_cell()
    unit = layout.dbu
    regions = {}
    for kind, key, piece in pieces:
        layer = gds_layer(kind, key)
        if layer is None:
            return False
        if layer not in regions:
            index = layout.find_layer(*layer)
            regions[layer] = kdb.Region() if index is None else kdb.Region(top.begin_shapes_rec(index))
        box = probe(piece)
        target = kdb.Region(kdb.Box(*(round(v / unit) for v in box)))
        if not (target - regions[layer]).is_empty():
            return False
    return True


# The flow's own deck on each open window of the base and the revised GDS;
# a window passes if the revision adds no marker there
def stand_in(open_windows, grid, base_gds, revised_gds, deck, top_cell, work):
    halo = 2.0
    # the deck writes its report from a folder of its own
    work = os.path.abspath(work)
    markers = {window: {} for window in open_windows}
    for name, gds in (("base", base_gds), ("revised", revised_gds)):
        layout = kdb.Layout()
        layout.read(gds)
        source = layout.cell(top_cell)
        if source is None:
            fail(f"{gds} has no cell {top_cell}")
            return []
        unit = layout.dbu
        for window in open_windows:
            edge = window_box(window, grid)
            box = kdb.Box(*(round(v / unit) for v in (edge[0] - halo, edge[1] - halo, edge[2] + halo, edge[3] + halo)))
            clipped = kdb.Layout()
            clipped.dbu = unit
            target = clipped.create_cell(top_cell)
            for index in layout.layer_indexes():
                region = kdb.Region(source.begin_shapes_rec_touching(index, box)) & kdb.Region(box)
                if region.is_empty():
                    continue
                info = layout.get_info(index)
                target.shapes(clipped.layer(info.layer, info.datatype)).insert(region)
            stem = os.path.join(work, f"window_{window[0]}_{window[1]}_{name}")
            clipped.write(stem + ".gds")
            command = ["klayout", "-b", "-r", deck, "-rd", f"in_gds={stem}.gds", "-rd", f"report_file={stem}.lyrdb"]
            result = subprocess.run(command, capture_output=True, text=True)
            if result.returncode != 0 or not os.path.isfile(stem + ".lyrdb"):
                fail(f"the flow's deck did not run on {stem}.gds: {result.stderr.strip()[-300:]}")
                continue
            database = krdb.ReportDatabase("")
            database.load(stem + ".lyrdb")
            found = set()
            for item in database.each_item():
                category = database.category_by_id(item.category_id()).name()
                values = ";".join(str(value) for value in item.each_value())
                found.add((category, values))
            markers[window][name] = found
    passed = []
    for window in open_windows:
        if set(markers[window]) != {"base", "revised"}:
            continue
        added = markers[window]["revised"] - markers[window]["base"]
        print(f"stand-in {window[0]},{window[1]}: the flow's deck finds {len(markers[window]['base'])} markers in the base, "
              f"{len(markers[window]['revised'])} in the revision, {len(added)} added")
        for category, values in sorted(added)[:10]:
            print(f"    added {category}: {values[:120]}")
        if not added:
            passed.append(window)
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--revised", required=True, help="DEF of the revised layout")
    parser.add_argument("--draw", action="append", default=[], help="sign-off folder of one DRC draw")
    parser.add_argument("--sample", action="append", default=[],
                        help="folder of a draw stopped once its clips were written, which judges no window")
    parser.add_argument("--base-gds")
    parser.add_argument("--revised-gds")
    parser.add_argument("--deck", help="the flow's own DRC deck, for windows that no draw judged")
    parser.add_argument("--top-cell", default="mpe_top")
    parser.add_argument("--work", help="folder for the stand-in's clips and reports")
    args = parser.parse_args()

    for path in [args.base, args.revised] + args.draw + args.sample:
        if not os.path.exists(path):
            fail(f"{path} is missing")
    if failures:
        return 1

    grid, windows = new_metal(args.base, args.revised)
    print(f"drc windows: die in {grid[0]} x {grid[1]} windows of {grid[2]:.3f} x {grid[3]:.3f} um")
    if not windows:
        fail("no window holds new metal, so the two layouts do not differ in routing")
        return 1
    for window in sorted(windows):
        edge = window_box(window, grid)
        entry = windows[window]
        print(f"window {window[0]},{window[1]} (x {edge[0]:.1f}-{edge[2]:.1f}, y {edge[1]:.1f}-{edge[3]:.1f} um): "
              f"{len(entry['pieces'])} new pieces on {len(entry['nets'])} nets")

    judged = {window: [] for window in windows}
    for folder, sample in [(folder, False) for folder in args.draw] + [(folder, True) for folder in args.sample]:
        draw = read_draw(folder, grid, set(windows), sample)
        if draw is None:
            continue
        if sample and draw["clips"] < WINDOW_SAMPLE:
            fail(f"{folder}/drc holds {draw['clips']} clips, fewer than the {WINDOW_SAMPLE} of a whole draw")
            continue
        hits = []
        for window, (clip, layout) in sorted(draw["placed"].items()):
            if covers(layout, windows[window]["pieces"]):
                hits.append(window)
                if draw["status"] == "pass":
                    judged[window].append(folder)
            else:
                print(f"draw {folder}: {os.path.basename(clip)} lies on window {window[0]},{window[1]} "
                      "but lacks some of its new metal")
        listed = " ".join(f"{w[0]},{w[1]}" for w in hits) or "none"
        print(f"draw {folder}: drc {draw['status']}, {draw['clips']} clips, new-metal windows in its clips: {listed}")

    open_windows = [window for window in sorted(windows) if not judged[window]]
    for window in sorted(windows):
        state = f"judged by {len(judged[window])} passing draws" if judged[window] else "judged by no passing draw"
        print(f"window {window[0]},{window[1]}: {state}")

    if open_windows and args.deck:
        if not (args.base_gds and args.revised_gds and args.work):
            fail("the stand-in needs --base-gds, --revised-gds and --work")
            return 1
        os.makedirs(args.work, exist_ok=True)
        passed = stand_in(open_windows, grid, args.base_gds, args.revised_gds, args.deck, args.top_cell, args.work)
        for window in open_windows:
            if window in passed:
                print(f"window {window[0]},{window[1]}: open for sign-off; the flow's deck adds no marker")
            else:
                fail(f"window {window[0]},{window[1]}: the flow's deck finds new markers or did not run")
    elif open_windows:
        fail(f"{len(open_windows)} windows with new metal were judged by no passing draw: "
             + " ".join(f"{w[0]},{w[1]}" for w in open_windows))

    if failures:
        print(f"drc windows: FAIL ({len(failures)} failures)")
        return 1
    print(f"drc windows: PASS ({len(windows) - len(open_windows)} of {len(windows)} windows judged by a passing draw)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
