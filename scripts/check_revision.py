#!/usr/bin/env python3
# Metal revision against its base layout

import argparse
import collections
import re
import sys

BANNED_PATTERN = re.compile(r"^XN?OR2")
TIE_OUTPUTS = {"tiehi": "H", "tielo": "L"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def stop(message):
    print(f"revision check: FAIL: {message}")
    sys.exit(1)


def read_text(path, what):
    try:
        return open(path).read()
    except OSError as error:
        stop(f"cannot read the {what} {path}: {error.strerror}")


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        stop(f"{path} has no complete {name} section")
    statements = [" ".join(statement.split()) for statement in match.group(2).split(";")]
    statements = [statement for statement in statements if statement]
    if len(statements) != int(match.group(1)):
        stop(f"{path} declares {match.group(1)} {name.lower()} and lists {len(statements)}")
    return statements


def read_def(path):
    text = read_text(path, "DEF")

    # Components with master, status, place and orientation, fill included
    components = {}
    for statement in section(text, "COMPONENTS", path):
        match = re.match(r"^- (\S+) (\S+)(.*)$", statement)
        if not match:
            stop(f"{path}: cannot read the component '{statement[:80]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[name] = (master,) + (place.groups() if place else ("UNPLACED", None, None, None))

    # Nets with their pins and the rest of the statement, which holds the routing
    nets = {}
    for statement in section(text, "NETS", path):
        match = re.match(r"^- (\S+)(.*)$", statement)
        if not match:
            stop(f"{path}: cannot read the net '{statement[:80]}'")
        name, rest = match.groups()
        head, _, routing = rest.partition(" + ")
        pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
        nets[name] = (pins, routing)
    special = {}
    for statement in section(text, "SPECIALNETS", path):
        special[statement.split()[1]] = statement
    return components, nets, special


def connections(nets, names):
    # A pin on a net of its own group's cells and ties is tied, so that a
    # change to a tie net does not count every spare on it.
    pin_net = {}
    for net, (pins, _) in nets.items():
        for inst, pin in pins:
            if inst in names:
                pin_net[(inst, pin)] = net
    wiring = collections.defaultdict(set)
    for (inst, pin), net in pin_net.items():
        group = re.sub(r"^(spare_g\d+)_.*$", r"\1_", inst)
        pins = nets[net][0]
        if all(other.startswith(group) for other, _ in pins) and any(
                TIE_OUTPUTS.get(other.rpartition("_")[2]) == other_pin for other, other_pin in pins):
            wiring[inst].add((pin, "tied"))
        else:
            wiring[inst].add((pin, frozenset(other for other in pins if other != (inst, pin))))
    return wiring


def read_netlist(path, level):
    text = read_text(path, "netlist")
    if not re.search(rf"^\s*module\s+{level}\b", text, re.M):
        stop(f"{path} holds no module {level}")
    masters = collections.Counter()
    for master, _ in re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][^\s(]*)\s*\(", text, re.M):
        if master not in KEYWORDS:
            masters[master] += 1
    if not masters:
        stop(f"{path} holds no instance")
    return masters, text


def main():
    parser = argparse.ArgumentParser(description="Changed instances and banned cells of a metal revision")
    parser.add_argument("--level", required=True)
    parser.add_argument("--base", required=True, help="DEF that the revision starts from")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--banned", required=True)
    args = parser.parse_args()

    # Read the banned list, both layouts and the netlist
    banned = set()
    for number, line in enumerate(read_text(args.banned, "banned list").splitlines(), 1):
        if line.strip() and not re.fullmatch(r"[A-Za-z0-9_]+", line.strip()):
            stop(f"{args.banned}:{number}: cannot read the line '{line}'")
        banned.update(line.split())
    if not banned:
        stop(f"{args.banned} lists no cell")
    print(f"revision check: {args.banned} bans {len(banned)} cells, and XOR2 and XNOR2 of every size and Vt are banned")
    base_components, base_nets, base_special = read_def(args.base)
    print(f"revision check: base {args.base}, {len(base_components)} components, {len(base_nets)} nets")
    components, nets, special = read_def(args.def_file)
    print(f"revision check: {args.level} {args.def_file}, {len(components)} components, {len(nets)} nets")
    netlist_masters, netlist_text = read_netlist(args.netlist, args.level)
    print(f"revision check: netlist {args.netlist}, {sum(netlist_masters.values())} instances")

    # Count banned instances in the DEF and the netlist
    def is_banned(master):
        return master in banned or BANNED_PATTERN.match(master)

    in_def = collections.Counter(entry[0] for entry in components.values() if is_banned(entry[0]))
    in_netlist = collections.Counter({master: count for master, count in netlist_masters.items() if is_banned(master)})
    for where, counts in (("DEF", in_def), ("netlist", in_netlist)):
        for master, count in sorted(counts.items()):
            print(f"revision check: {args.level} {where} holds {count} {master}")

    # A banned name anywhere else in the netlist is a line that the check cannot read.
    mentions = len(re.findall(r"\bXN?OR2\w*", netlist_text))
    mentions += sum(len(re.findall(rf"\b{name}\b", netlist_text)) for name in banned if not BANNED_PATTERN.match(name))
    if mentions != sum(in_netlist.values()):
        stop(f"{args.netlist} names banned cells {mentions} times, of which {sum(in_netlist.values())} are instances")

    # Compare every component, fill, taps and macros included
    changes = {"added": [], "removed": [], "resized": [], "moved": []}
    for name, entry in components.items():
        if name not in base_components:
            changes["added"].append(f"{name} ({entry[0]})")
            continue
        old = base_components[name]
        if entry[0] != old[0]:
            changes["resized"].append(f"{name} ({old[0]} to {entry[0]})")
        if entry[1:] != old[1:]:
            changes["moved"].append(f"{name} ({' '.join(map(str, old[1:]))} to {' '.join(map(str, entry[1:]))})")
    for name, entry in base_components.items():
        if name not in components:
            changes["removed"].append(f"{name} ({entry[0]})")
    for kind, names in changes.items():
        for name in sorted(names)[:10]:
            print(f"revision check: {kind} {name}")
        if len(names) > 10:
            print(f"revision check: {len(names) - 10} more {kind}")

    # Find the spares whose connections changed, by master
    spares = {name for name in components if name.startswith("spare_")}
    base_wiring = connections(base_nets, spares)
    wiring = connections(nets, spares)
    used = sorted(name for name in spares if wiring.get(name) != base_wiring.get(name))
    by_master = collections.Counter(components[name][0] for name in used)
    for name in used:
        print(f"revision check: spare {name} ({components[name][0]}) rewired")

    # Count the nets whose pins or routing changed
    new_nets = set(nets) - set(base_nets)
    gone_nets = set(base_nets) - set(nets)
    rerouted = {name for name in set(nets) & set(base_nets) if nets[name] != base_nets[name]}
    changed_special = sorted(name for name in set(special) | set(base_special) if special.get(name) != base_special.get(name))
    print(f"revision check: {len(spares)} spares, {len(used)} used"
          + (": " + ", ".join(f"{count} {master}" for master, count in sorted(by_master.items())) if used else ""))
    print(f"revision check: {len(rerouted) + len(new_nets) + len(gone_nets)} nets rerouted "
          f"({len(rerouted)} changed, {len(new_nets)} new, {len(gone_nets)} removed)")
    if changed_special:
        print(f"revision check: special nets changed: {', '.join(changed_special)}")

    # Print the table
    results = [("banned", f"{sum(in_def.values())} in DEF, {sum(in_netlist.values())} in netlist",
                not in_def and not in_netlist)]
    results += [(kind, str(len(names)), not names) for kind, names in changes.items()]
    print()
    print(f"{'item':<11} {'level':<14} {'figure':<32} {'limit':<6} result")
    for item, figure, passed in results:
        print(f"{item:<11} {args.level:<14} {figure:<32} {'0':<6} {'PASS' if passed else 'FAIL'}")
    print()
    print("| Level | Spares used | Nets rerouted | Added | Removed | Resized | Moved |")
    print("|---|---|---|---|---|---|---|")
    print(f"| {args.level} | {len(used)} | {len(rerouted) + len(new_nets) + len(gone_nets)} | "
          + " | ".join(str(len(names)) for names in changes.values()) + " |")
    print()
    failed = [item for item, _, passed in results if not passed]
    if failed:
        print(f"revision check: FAIL, {', '.join(failed)}")
        sys.exit(1)
    print("revision check: PASS")


if __name__ == "__main__":
    main()
