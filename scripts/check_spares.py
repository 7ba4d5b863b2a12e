#!/usr/bin/env python3
# Spare cell check

import argparse
import re
import sys

# Cells of a group by name suffix, as the architecture gives them
MEMBERS = {
    "nand2_0": "NAND2xp5_ASAP7_75t_R",
    "nand2_1": "NAND2xp5_ASAP7_75t_R",
    "nor2_0": "NOR2xp33_ASAP7_75t_R",
    "nor2_1": "NOR2xp33_ASAP7_75t_R",
    "inv_0": "INVx2_ASAP7_75t_R",
    "inv_1": "INVx2_ASAP7_75t_R",
    "aoi22": "AOI22xp5_ASAP7_75t_R",
    "oai22": "OAI22xp5_ASAP7_75t_R",
    "buf": "BUFx4_ASAP7_75t_R",
    "maj": "MAJIxp5_ASAP7_75t_R",
    "flop": "SDFHx1_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
}
TIES = {"tiehi": "H", "tielo": "L"}

# Inputs that must sit on the low tie
LOW_INPUTS = {("flop", "CLK"), ("flop", "SE")}

# Distance from a standard cell to its nearest group, x plus y, in um
REACH = {"partition": 20.0, "top": 40.0}

# Group centre against its planned place, x plus y, in um
PLACE_TOLERANCE = 5.0

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SUPPLIES = {"VDD", "VSS"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: spares: {message}")


def stop(message):
    print(f"FAIL: spares: {message}")
    sys.exit(1)


def read_text(path, what):
    try:
        return open(path).read()
    except OSError as error:
        stop(f"cannot read the {what} {path}: {error.strerror}")


def read_lefs(paths):
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in read_text(path, "LEF").splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                master = {"size": None, "class": "", "pins": {}}
                masters[fields[1]] = master
            elif master is None:
                continue
            elif fields[0] == "CLASS" and pin is None:
                master["class"] = " ".join(fields[1:]).rstrip(" ;")
            elif fields[0] == "SIZE":
                master["size"] = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN":
                pin = fields[1]
                master["pins"][pin] = "INPUT"
            elif fields[0] == "DIRECTION" and pin is not None:
                master["pins"][pin] = fields[1]
            elif fields[0] == "END" and len(fields) > 1 and fields[1] == pin:
                pin = None
    return masters


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        stop(f"{path} has no {name} section")
    return match.group(1)


def read_def(path):
    text = read_text(path, "DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        stop(f"{path} has no UNITS line")
    scale = float(units.group(1))

    # Components: master, status, lower-left corner and orientation
    components = {}
    for statement in section(text, "COMPONENTS", path).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = re.match(r"- (\S+) (\S+)(.*)$", statement)
        if not match:
            stop(f"{path}: unparsed component '{statement}'")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            components[name] = (master, status, int(x) / scale, int(y) / scale, orient)
        else:
            components[name] = (master, "UNPLACED", None, None, None)

    # Nets: the pins on each, and the net of each pin
    nets = {}
    pin_net = {}
    for statement in section(text, "NETS", path).split(";"):
        head = statement.split(" + ")[0].split("\n+")[0]
        head = " ".join(head.split())
        if not head:
            continue
        match = re.match(r"- (\S+)(.*)$", head)
        if not match:
            stop(f"{path}: unparsed net '{head[:80]}'")
        name, rest = match.groups()
        pins = re.findall(r"\( (\S+) (\S+) \)", rest)
        nets[name] = {"pins": pins, "clock": "+ USE CLOCK" in " ".join(statement.split())}
        for inst, pin in pins:
            pin_net[(inst, pin)] = name
    return components, nets, pin_net


def read_plan(path):
    plan = {}
    for number, line in enumerate(read_text(path, "group plan").splitlines(), 1):
        if re.match(r"^\s*(#|$)", line):
            continue
        match = re.match(r"^(spare_g\d+)\s+([0-9.]+)\s+([0-9.]+)\s*$", line)
        if not match:
            stop(f"{path}:{number}: unparsed line '{line}'")
        plan[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    if not plan:
        stop(f"{path} plans no group")
    return plan


def read_used(path):
    used = set()
    for number, line in enumerate(read_text(path, "used list").splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 1:
            stop(f"{path}:{number}: unparsed line '{line}'")
        if fields[0] in used:
            fail(f"{path}:{number}: {fields[0]} is named twice")
        used.add(fields[0])
    return used


def box_of(component, masters):
    master, status, x, y, orient = component
    if master not in masters or masters[master]["size"] is None:
        stop(f"no LEF size for {master}")
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def distance(point, box):
    x, y = point
    dx = max(0.0, box[0] - x, x - box[2])
    dy = max(0.0, box[1] - y, y - box[3])
    return dx + dy


def main():
    parser = argparse.ArgumentParser(description="Spare cell check of a placed or routed DEF")
    parser.add_argument("--level", choices=sorted(REACH), required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--banned", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--frozen", help="frozen DEF whose spares the ECO must keep")
    parser.add_argument("--used", help="list of the spares that a metal-only change rewires")
    args = parser.parse_args()
    if args.used and not args.frozen:
        stop("--used needs --frozen, the layout that the change starts from")

    masters = read_lefs(args.lef)
    plan = read_plan(args.plan)
    banned = set(read_text(args.banned, "banned list").split())
    if not banned:
        stop(f"{args.banned} names no cell")
    print(f"spares: {args.level} {args.def_file} against {args.plan}")
    components, nets, pin_net = read_def(args.def_file)

    # Sort the spares into groups and compare them with the plan
    spares = {name: component for name, component in components.items() if name.startswith("spare_")}
    groups = {}
    for name in sorted(spares):
        match = re.match(r"^(spare_g\d+)_(\w+)$", name)
        if not match or match.group(1) not in plan or match.group(2) not in MEMBERS:
            fail(f"extra spare {name} ({spares[name][0]})")
            continue
        groups.setdefault(match.group(1), {})[match.group(2)] = name
    for group in sorted(plan):
        members = groups.get(group, {})
        for suffix in sorted(set(MEMBERS) - set(members)):
            fail(f"missing spare {group}_{suffix} ({MEMBERS[suffix]})")
        for suffix, name in sorted(members.items()):
            master, status = spares[name][:2]
            if master != MEMBERS[suffix]:
                fail(f"{name} is {master}, the plan has {MEMBERS[suffix]}")
            if master in banned:
                fail(f"{name} is {master}, which the kit update bans")
            if status != "FIXED":
                fail(f"{name} is {status}, not FIXED")

    # Place each group against the plan
    group_boxes = {}
    for group, members in sorted(groups.items()):
        boxes = [box_of(spares[name], masters) for name in members.values() if spares[name][2] is not None]
        if not boxes:
            continue
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        group_boxes[group] = box
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        planned = plan[group]
        off = abs(centre[0] - planned[0]) + abs(centre[1] - planned[1])
        if off > PLACE_TOLERANCE:
            fail(f"{group} is centred at ({centre[0]:.2f}, {centre[1]:.2f}), {off:.2f} um from its planned "
                 f"({planned[0]:.2f}, {planned[1]:.2f})")
        width = sum(b[2] - b[0] for b in boxes)
        if box[3] - box[1] > 0.271 or box[2] - box[0] > width + 0.001:
            fail(f"{group} is no longer one abutted row of cells")

    # Hold the used list to the spares of the layout
    listed = set()
    if args.used:
        listed = read_used(args.used)
        for name in sorted(listed - set(spares)):
            fail(f"{name} of {args.used} is not a spare of {args.def_file}")
        print(f"spares: {args.used} names {len(listed)} used spares")

    # Check that inputs sit on their own group's ties and outputs drive nothing
    # A listed spare may be rewired, but it must be used: an input off its
    # ties or its output connected. A listed flop may also be clocked and
    # chained, since a fix that uses one splices it into a chain.
    used_count = 0
    for name, (master, *_rest) in sorted(spares.items()):
        match = re.match(r"^(spare_g\d+)_(\w+)$", name)
        if not match or master not in masters:
            continue
        group, suffix = match.groups()
        is_listed = name in listed
        used = False
        findings = []
        for pin, direction in sorted(masters[master]["pins"].items()):
            if pin in SUPPLIES:
                continue
            net = pin_net.get((name, pin))
            others = [] if net is None else [p for p in nets[net]["pins"] if p != (name, pin)]
            foreign = [f"{inst}/{other}" for inst, other in others if not inst.startswith(group + "_")]
            drivers = [(inst, other) for inst, other in others
                       if inst in (f"{group}_tiehi", f"{group}_tielo") and other == TIES[inst[len(group) + 1:]]]
            clock = net is not None and (nets[net]["clock"] or any(
                other == "CLK" and not inst.startswith("spare_") for inst, other in others))
            chain = any(other == "SI" and not inst.startswith("spare_") for inst, other in others) or (
                suffix == "flop" and pin == "SI" and any(
                    other == "QN" and not inst.startswith("spare_") for inst, other in others))
            where = f"net {net}" + (f" with {', '.join(foreign[:3])}" if foreign else "")
            tie_output = suffix in TIES and pin == TIES[suffix]
            if tie_output:
                wrong_loads = [(inst, other) for inst, other in others if not inst.startswith(group + "_") or inst == name]
                used = used or bool(wrong_loads)
            elif direction == "OUTPUT":
                used = used or bool(others)
            else:
                used = used or bool(others and (len(drivers) != 1 or foreign))
            if is_listed:
                chain = False
                clock = clock and suffix != "flop"
            if clock:
                findings.append((False, f"{name}/{pin} is on a clock net ({where})"))
            elif chain:
                findings.append((False, f"{name}/{pin} is in a scan chain ({where})"))
            elif tie_output:
                for inst, other in wrong_loads:
                    findings.append((True, f"{name} ties {inst}/{other}, which is not an input of {group}"))
            elif direction == "OUTPUT":
                if others:
                    findings.append((True, f"{name}/{pin} is connected ({where})"))
            elif net is None:
                findings.append((False, f"{name}/{pin} is not tied" + (" or driven" if is_listed else "")))
            elif not others and is_listed:
                findings.append((False, f"{name}/{pin} is alone on {where}"))
            elif len(drivers) != 1 or foreign:
                findings.append((True, f"{name}/{pin} is not tied by {group} ({where})"))
            elif (suffix, pin) in LOW_INPUTS and drivers[0][0] != f"{group}_tielo" and not is_listed:
                findings.append((False, f"{name}/{pin} is not on the low tie"))

        # Judge the spare as a whole, a listed one rewired
        if is_listed:
            used_count += used
            for rewired, finding in findings:
                if not rewired:
                    fail(finding)
            if not used:
                fail(f"{name} is in {args.used} but is not used: its inputs are on its ties and its output is open")
        else:
            if used and args.used:
                fail(f"{name} is used, and {args.used} does not name it")
            for _, finding in findings:
                fail(finding)
    if args.used:
        print(f"spares: {used_count} of {len(listed)} listed spares used")

    # Compare each spare's master and place with the frozen layout
    if args.frozen:
        frozen = {name: component for name, component in read_def(args.frozen)[0].items() if name.startswith("spare_")}
        for name in sorted(set(frozen) | set(spares)):
            if name not in spares:
                fail(f"{name} of the frozen layout is gone")
            elif name not in frozen:
                fail(f"{name} is not in the frozen layout")
            elif frozen[name] != spares[name]:
                fail(f"{name} changed from {' '.join(map(str, frozen[name]))} to {' '.join(map(str, spares[name]))}")
        print(f"spares: {len(frozen)} spares of {args.frozen} compared")

    # Measure each standard cell's distance to the nearest group
    partitions = [box_of(component, masters) for component in components.values() if component[0] == "mpe_partition"]
    if args.level == "top" and len(partitions) != 8:
        stop(f"expected 8 partitions in {args.def_file}, found {len(partitions)}")
    if partitions:
        west = min(p[0] for p in partitions)
        east = max(p[2] for p in partitions)
        lowest = min(p[1] for p in partitions)
        spine = (max(p[3] for p in partitions if p[1] == lowest), min(p[1] for p in partitions if p[1] > lowest))
        print(f"spares: strips west of {west:.2f} and east of {east:.2f} um, spine from {spine[0]:.2f} to {spine[1]:.2f} um")
    reach = REACH[args.level]
    farthest = {}
    for name, component in components.items():
        master = component[0]
        if name in spares or component[2] is None or PHYSICAL.match(master):
            continue
        if master not in masters:
            stop(f"no LEF for {master} of {name}")
        if not masters[master]["class"].startswith("CORE"):
            continue
        box = box_of(component, masters)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if args.level == "partition":
            region = "core"
        elif centre[0] < west:
            region = "west strip"
        elif centre[0] > east:
            region = "east strip"
        elif spine[0] <= centre[1] <= spine[1]:
            region = "spine"
        else:
            region = "outside the strips and spine"
        nearest = min((distance(centre, box), group) for group, box in group_boxes.items()) if group_boxes else (
            float("inf"), "none")
        count, worst, worst_name, over = farthest.get(region, (0, -1.0, "", 0))
        if nearest[0] > reach and region != "outside the strips and spine":
            over += 1
            if over <= 5:
                fail(f"{name} ({region}) is {nearest[0]:.2f} um from the nearest group {nearest[1]}, over {reach:.0f} um")
        if nearest[0] > worst:
            worst, worst_name = nearest[0], f"{name}, nearest {nearest[1]}"
        farthest[region] = (count + 1, worst, worst_name, over)

    # Report the figures
    print(f"spares: {len(group_boxes)} groups of {len(plan)} planned, {len(spares)} spare cells")
    for region, (count, worst, worst_name, over) in sorted(farthest.items()):
        judged = "not judged" if region == "outside the strips and spine" else f"limit {reach:.0f} um"
        print(f"spares: {region}: {count} standard cells, farthest {worst:.2f} um from a group ({worst_name}), "
              f"{over} over, {judged}")
        if over > 5:
            fail(f"{over - 5} more cells in the {region} are over {reach:.0f} um from a group")
    if not farthest:
        fail(f"no standard cell found in {args.def_file}")
    if failures:
        print(f"spares: FAIL, {len(failures)} findings")
        sys.exit(1)
    print("spares: PASS")


if __name__ == "__main__":
    main()
