#!/usr/bin/env python3
# Kit update: banned cells and scaled wire capacitance

import argparse
import gzip
import os
import re
import sys
from pathlib import Path

# Scale of unit wire capacitance by metal layer
CAPACITANCE_SCALE = {1: 1.08, 2: 1.08, 3: 1.08, 4: 1.05, 5: 1.05, 6: 1.05, 7: 1.05}

# Banned cells by name: XOR2 and XNOR2 in every size and Vt, and the smallest
# SLVT buffers and inverters
GATE_THRESHOLDS = ["R", "L", "SL"]
GATE_SIZES = ["xp5", "x1", "x2"]
GATE_FAMILIES = ["XOR2", "XNOR2"]
SLVT_SMALL_CELLS = ["BUFx2", "HB1xp67", "INVx1", "INVxp67", "INVxp33"]
CORNERS = ["SS", "TT", "FF"]


class KitError(Exception):
    pass


def cell_name(base, threshold):
    return f"{base}_ASAP7_75t_{threshold}"


def liberty_cells(kit):
    """Cell names of each corner's Liberty files under lib/."""
    files = sorted(p for p in (kit / "lib").rglob("*") if re.search(r"\.lib(\.gz)?$", p.name))
    if not files:
        raise KitError(f"no Liberty file under {kit / 'lib'}")
    cells = {corner: set() for corner in CORNERS}
    pattern = re.compile(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', re.MULTILINE)
    for path in files:
        corner = next((c for c in CORNERS if f"_{c}_" in path.name), None)
        if corner is None:
            continue
        opener = gzip.open if path.name.endswith(".gz") else open
        with opener(path, "rt") as file:
            cells[corner].update(pattern.findall(file.read()))
    for corner in CORNERS:
        if not cells[corner]:
            raise KitError(f"no Liberty cell of corner {corner} under {kit / 'lib'}")
    return cells


def banned_cells(cells):
    """The banned list, each name checked in every corner's Liberty."""
    expected = [cell_name(f"{family}{size}", threshold)
                for family in GATE_FAMILIES for size in GATE_SIZES for threshold in GATE_THRESHOLDS]
    expected += [cell_name(base, "SL") for base in SLVT_SMALL_CELLS]

    # XOR2 and XNOR2 of any further size are banned too
    every_size = re.compile(r"^X(N)?OR2x[0-9p]+_ASAP7_75t_(R|L|SL)$")
    found = sorted(name for corner in CORNERS for name in cells[corner] if every_size.match(name))
    banned = sorted(set(expected) | set(found))

    missing = [f"{name} ({corner})" for name in banned for corner in CORNERS if name not in cells[corner]]
    if missing:
        raise KitError("banned cells missing from the installed Liberty: " + ", ".join(missing))
    return banned


def scale_number(text, factor):
    value = float(text)
    if value == 0.0:
        return text
    return f"{value * factor:.6g}"


def scale_rules(text):
    """The extraction rules with every capacitance term of M1 to M7 scaled.

    In each DIST table a row holds distance, coupling, fringe and resistance.
    The RESOVER tables hold distances and resistance only, so they stay.
    """
    lines = text.split("\n")
    out = []
    layer = None
    kind = None
    table_rows = None
    table_line = 0
    tables = {number: 0 for number in CAPACITANCE_SCALE}
    header = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|OVERUNDER|DIAGUNDER)\b")
    for number, line in enumerate(lines, 1):
        stripped = line.strip()
        match = header.match(stripped)
        if match:
            if table_rows is not None:
                raise KitError(f"rules line {number}: new table before END DIST of the one at line {table_line}")
            layer = int(match.group(1))
            kind = match.group(2)
            out.append(line)
            continue
        if stripped.startswith("END DensityModel"):
            layer = None
            out.append(line)
            continue
        scaled = layer in CAPACITANCE_SCALE
        if not scaled:
            out.append(line)
            continue

        # Every line of the scaled part must be one of these
        if stripped == "" or stripped.startswith("WIDTH Table"):
            out.append(line)
        elif stripped.startswith("DIST count"):
            dist = re.match(r"^DIST count (\d+) width ([0-9.eE+-]+)$", stripped)
            if not dist or table_rows is not None:
                raise KitError(f"rules line {number}: cannot read '{stripped}'")
            table_rows = int(dist.group(1))
            table_line = number
            out.append(line)
        elif stripped == "END DIST":
            if table_rows is None or table_rows != 0:
                raise KitError(f"rules line {number}: END DIST does not close the table of line {table_line} "
                               f"after the rows that its count gives")
            table_rows = None
            out.append(line)
        else:
            fields = stripped.split()
            try:
                [float(field) for field in fields]
            except ValueError:
                raise KitError(f"rules line {number}: cannot read '{stripped}' in Metal {layer}")
            if len(fields) != 4 or table_rows is None or table_rows == 0:
                raise KitError(f"rules line {number}: row '{stripped}' of Metal {layer} is not a row of four in a DIST table")
            table_rows -= 1
            if kind != "RESOVER":
                factor = CAPACITANCE_SCALE[layer]
                fields[1] = scale_number(fields[1], factor)
                fields[2] = scale_number(fields[2], factor)
                tables[layer] += 1
            indent = line[:len(line) - len(line.lstrip())]
            out.append(indent + " ".join(fields))
    if table_rows is not None:
        raise KitError(f"rules: the table of line {table_line} has no END DIST")
    missing = [f"Metal {layer}" for layer, count in tables.items() if count == 0]
    if missing:
        raise KitError("rules hold no capacitance table of " + ", ".join(missing))
    return "\n".join(out), tables


def scale_layer_rc(text):
    """The layer RC script with the capacitance of M1 to M7 scaled.

    set_wire_rc gives one value for wires of every layer; it takes the larger
    factor, so that estimates ahead of routing never read below the layers.
    """
    out = []
    layers = set()
    layer_line = re.compile(r"^(\s*set_layer_rc\s+-layer\s+M(\d+)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(\s*)$")
    wire_line = re.compile(r"^(\s*set_wire_rc\s+-(?:signal|clock)\s+-resistance\s+\S+\s+-capacitance\s+)(\S+)(\s*)$")
    via_line = re.compile(r"^\s*set_layer_rc\s+-via\s+\S+\s+-resistance\s+\S+\s*$")
    for number, line in enumerate(text.split("\n"), 1):
        stripped = line.strip()
        if stripped == "" or stripped.startswith("#") or via_line.match(line):
            out.append(line)
            continue
        match = layer_line.match(line)
        if match:
            layer = int(match.group(2))
            if layer in CAPACITANCE_SCALE:
                layers.add(layer)
                out.append(match.group(1) + scale_number(match.group(3), CAPACITANCE_SCALE[layer]) + match.group(4))
            else:
                out.append(line)
            continue
        match = wire_line.match(line)
        if match:
            out.append(match.group(1) + scale_number(match.group(2), max(CAPACITANCE_SCALE.values())) + match.group(3))
            continue
        raise KitError(f"setRC.tcl line {number}: cannot read '{stripped}'")
    missing = [f"M{layer}" for layer in CAPACITANCE_SCALE if layer not in layers]
    if missing:
        raise KitError("setRC.tcl sets no capacitance of " + ", ".join(missing))
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Write the kit update's banned cells, rules and layer RC")
    default_kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    parser.add_argument("--kit", type=Path, default=default_kit)
    parser.add_argument("--out", type=Path, default=Path("build/kit_update"))
    args = parser.parse_args()

    try:
        print(f"kit update: reading {args.kit}")
        banned = banned_cells(liberty_cells(args.kit))
        print(f"kit update: {len(banned)} banned cells, each in the Liberty of {', '.join(CORNERS)}")

        rules_text = (args.kit / "rcx_patterns.rules").read_text()
        rules, tables = scale_rules(rules_text)
        print("kit update: rules scaled in " + ", ".join(f"M{layer} ({count} rows)" for layer, count in tables.items()))

        layer_rc = scale_layer_rc((args.kit / "setRC.tcl").read_text())
        print("kit update: layer RC scaled on M1 to M7")
    except (KitError, OSError) as error:
        print(f"kit update: ERROR: {error}", file=sys.stderr)
        return 1

    # Write only once everything has been read
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "banned_cells.txt").write_text("\n".join(banned) + "\n")
    (args.out / "rcx_patterns.rules").write_text(rules)
    (args.out / "setRC.tcl").write_text(layer_rc)
    print(f"kit update: wrote banned_cells.txt, rcx_patterns.rules and setRC.tcl in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
