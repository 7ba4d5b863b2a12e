#!/bin/sh
# ECO target check against banned cells, moved macros, missing files and SLVT

cd "$(dirname "$0")/../.." || exit 1
work=build/checks/tests/eco
partition=${CHECK_PARTITION_DEF:-build/mpe_partition/placed.def}
top=${CHECK_TOP_DEF:-build/mpe_top/placed.def}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
for file in "$partition" "$top"; do
    [ -f "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# Write the banned list from the installed kit
echo "eco test: banned list from $kit"
python3 scripts/kit_update.py --kit "$kit" --out "$work/kit" > "$work/kit.log" 2>&1 \
    || { cat "$work/kit.log"; echo "FAIL: could not write the banned list"; exit 1; }

# Write a good ECO of each placed layout, its record and netlist, and the faulty copies
# The good ECO renames every banned cell to an allowed one and adds, removes
# and moves one cell, so that each count of the record is known.
python3 - "$partition" "$top" "$work" <<'PYTHON' || { echo "FAIL: could not write the test layouts"; exit 1; }
import re
import sys

partition, top, work = sys.argv[1:]
banned = set(open(f"{work}/kit/banned_cells.txt").read().split())
entry = re.compile(r"^(\s*- )(\S+) (\S+)( .*;)$")

def is_banned(master):
    return master in banned or re.match(r"XN?OR2", master)

def components(text):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS")
    head, body, tail = text[:start], text[start:end], text[end:]
    lines = body.split("\n")
    parsed = []
    for line in lines[2:]:
        match = entry.match(line)
        if not match:
            sys.exit(f"cannot read the component line '{line}'")
        parsed.append(list(match.groups()))
    return head, lines[1], parsed, tail

def join(head, parsed, tail):
    body = "\n".join("".join([indent, name, " ", master, rest]) for indent, name, master, rest in parsed)
    return f"{head}\nCOMPONENTS {len(parsed)} ;\n{body}{tail}"

def write(name, text):
    open(f"{work}/{name}", "w").write(text)

def allowed(master):
    if re.match(r"XN?OR2", master):
        return re.sub(r"^XN?OR2", "NAND2", master)
    return re.sub(r"_SL$", "_L", master)

def is_cell(master):
    return not re.match(r"(FILLER|DECAP|TAPCELL)", master)

def good_eco(level, path):
    head, header, parsed, tail = components(open(path).read())
    write(f"{level}_frozen.def", join(head, parsed, tail))
    cells = [index for index, component in enumerate(parsed)
             if component[2].endswith(("_R", "_L", "_SL")) and is_cell(component[2]) and not is_banned(component[2])]
    resized = 0
    for component in parsed:
        if is_banned(component[2]):
            component[2] = allowed(component[2])
            resized += 1

    # Move one cell 0.054 um east, copy one under a new name and drop one
    moved = parsed[cells[0]]
    moved[3] = re.sub(r"\( (-?\d+) ", lambda match: f"( {int(match.group(1)) + 54} ", moved[3], count=1)
    added = list(parsed[cells[1]])
    added[1] = added[1] + "_eco_test"
    del parsed[cells[2]]
    parsed.append(added)
    count = sum(1 for component in parsed if is_cell(component[2]))
    write(f"{level}_eco.def", join(head, parsed, tail))
    write(f"{level}_changes.txt", f"cells {count}\nadded 1\nremoved 1\nresized {resized}\nmoved 1\n")
    print(f"eco test: {level} good ECO renames {resized} banned cells and adds, removes and moves one")
    return head, parsed, tail

partition_parts = good_eco("mpe_partition", partition)
top_parts = good_eco("mpe_top", top)

# Netlists of a few cells
write("mpe_partition.v", """module mpe_partition (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_L \\u_inv[0]  (.A(n1), .Y(y));
endmodule
""")
write("mpe_top.v", """module mpe_top (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  BUFx4_ASAP7_75t_R u_buffer (.A(a), .Y(n1));
  mpe_partition u_partition_0 (.a(n1), .b(b), .y(y));
endmodule
""")

def fault(name, original, changed):
    if changed == original:
        sys.exit(f"could not make the fault {name}")
    write(name, changed)

# An XOR2 put back into the partition
head, parsed, tail = partition_parts
good = join(head, parsed, tail)
index = next(index for index, component in enumerate(parsed) if component[2].startswith("NAND2") and component[2].endswith("_R"))
parsed[index][2] = parsed[index][2].replace("NAND2", "XOR2", 1)
fault("banned.def", good, join(head, parsed, tail))
parsed[index][2] = parsed[index][2].replace("XOR2", "NAND2", 1)

# A banned SLVT inverter put back into the top's netlist
text = open(f"{work}/mpe_top.v").read()
fault("banned_top.v", text, text.replace("endmodule", "  INVx1_ASAP7_75t_SL u_inverter (.A(n1), .Y());\nendmodule"))

# The first accumulator memory moved 1.08 um north
index = next(index for index, component in enumerate(parsed) if component[2] == "fakeregfile_64x64")
saved = parsed[index][3]
parsed[index][3] = re.sub(r"\( (-?\d+) (-?\d+) \)", lambda match: f"( {match.group(1)} {int(match.group(2)) + 1080} )", saved)
fault("moved_macro.def", good, join(head, parsed, tail))
parsed[index][3] = saved

# Every RVT cell whose SLVT twin is allowed renamed to it
for component in parsed:
    twin = re.sub(r"_R$", "_SL", component[2])
    if twin != component[2] and twin not in banned and not re.match(r"XN?OR2", twin):
        component[2] = twin
fault("slvt.def", good, join(head, parsed, tail))

# A partition of the top flipped about its vertical axis
head, parsed, tail = top_parts
good = join(head, parsed, tail)
index = next(index for index, component in enumerate(parsed) if component[2] == "mpe_partition")
parsed[index][3] = re.sub(r"\) N ;$", ") FN ;", parsed[index][3])
fault("flipped_partition.def", good, join(head, parsed, tail))

# The top cut off inside its components
fault("truncated_top.def", good, good[:good.index("\nEND COMPONENTS") - 2000])

# A partition record that counts five more moved cells
text = open(f"{work}/mpe_partition_changes.txt").read()
fault("stale_changes.txt", text, re.sub(r"^moved (\d+)", lambda match: f"moved {int(match.group(1)) + 5}", text, flags=re.MULTILINE))
PYTHON

# Run the check with the good inputs, each named one replaced
run() {
    name=$1
    shift
    echo "eco test: $name"
    make --no-print-directory -f tools/checks.mk check-eco \
        CHECK_ECO_BANNED="$work/kit/banned_cells.txt" \
        CHECK_ECO_PARTITION_FROZEN="$work/mpe_partition_frozen.def" CHECK_ECO_TOP_FROZEN="$work/mpe_top_frozen.def" \
        CHECK_ECO_PARTITION_DEF="$work/mpe_partition_eco.def" CHECK_ECO_TOP_DEF="$work/mpe_top_eco.def" \
        CHECK_ECO_PARTITION_NETLIST="$work/mpe_partition.v" CHECK_ECO_TOP_NETLIST="$work/mpe_top.v" \
        CHECK_ECO_PARTITION_CHANGES="$work/mpe_partition_changes.txt" CHECK_ECO_TOP_CHANGES="$work/mpe_top_changes.txt" \
        "$@" > "$work/$name.log" 2>&1
}

status=0
expect_row() {
    if ! grep -E -q "$2" "$work/$1.log"; then
        tail -8 "$work/$1.log"
        echo "FAIL: $1 has no line matching: $2"
        status=1
    fi
}

expect_failure() {
    if run "$@"; then
        echo "FAIL: the ECO check passes $1"
        status=1
    fi
}

# Good inputs: every item passes and the changes are those made
run good || { echo "FAIL: the ECO check fails the good inputs"; status=1; }
for item in "banned instances" "macro placement" "SLVT share" "changed instances"; do
    expect_row good "^eco check: $item PASS$"
done
expect_row good "^changes +mpe_partition +added 1, removed 1, resized [0-9]+, moved 1 .* PASS$"
expect_row good "^changes +mpe_top +added 1, removed 1, resized [0-9]+, moved 1 .* PASS$"
grep "^| mpe_" "$work/good.log"

expect_failure banned CHECK_ECO_PARTITION_DEF="$work/banned.def"
expect_row banned "^banned +mpe_partition +1 in DEF, 0 in netlist .* FAIL$"
expect_row banned "^eco check: banned instances FAIL$"

expect_failure banned_top CHECK_ECO_TOP_NETLIST="$work/banned_top.v"
expect_row banned_top "^banned +mpe_top +0 in DEF, 1 in netlist .* FAIL$"

expect_failure moved_macro CHECK_ECO_PARTITION_DEF="$work/moved_macro.def"
expect_row moved_macro "^macros +mpe_partition +4 of 5 as frozen.* FAIL$"
grep "macro .* is fakeregfile" "$work/moved_macro.log"

expect_failure flipped_partition CHECK_ECO_TOP_DEF="$work/flipped_partition.def"
expect_row flipped_partition "^macros +mpe_top +7 of 8 as frozen.* FAIL$"
grep "macro .* is mpe_partition" "$work/flipped_partition.log"

expect_failure slvt CHECK_ECO_PARTITION_DEF="$work/slvt.def"
expect_row slvt "^SLVT share +mpe_partition .* FAIL$"
expect_row slvt "^SLVT share +all levels .* FAIL$"
grep "^SLVT share" "$work/slvt.log"

expect_failure stale_changes CHECK_ECO_PARTITION_CHANGES="$work/stale_changes.txt"
expect_row stale_changes "^changes +mpe_partition .* FAIL$"
expect_row stale_changes "^eco check: mpe_partition record .* gives moved 6$"

expect_failure missing_netlist CHECK_ECO_TOP_NETLIST="$work/absent.v"
expect_row missing_netlist "^eco check: missing input .*absent.v"

expect_failure truncated_top CHECK_ECO_TOP_DEF="$work/truncated_top.def"
expect_row truncated_top "^eco check: FAIL: .*truncated_top.def"

[ $status -eq 0 ] && echo "PASS: the ECO check fails each fault and passes the good inputs"
exit $status
