#!/bin/sh
# Metal revision check against changed cells, banned cells and missing files

cd "$(dirname "$0")/../.." || exit 1
work=build/checks/tests/revision
top=${CHECK_TOP_DEF:-build/mpe_top/placed.def}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
[ -f "$top" ] || { echo "FAIL: $top is missing"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# Write the banned list from the installed kit
echo "revision test: banned list from $kit"
python3 scripts/kit_update.py --kit "$kit" --out "$work/kit" > "$work/kit.log" 2>&1 \
    || { cat "$work/kit.log"; echo "FAIL: could not write the banned list"; exit 1; }

# Write a base without banned cells, a good revision of it, its netlist and
# the faulty copies
# The good revision takes one input of a spare AOI22 off its tie and drives a
# design flop from its output, so that one spare and four nets change.
python3 - "$top" "$work" <<'PYTHON' || { echo "FAIL: could not write the test inputs"; exit 1; }
import re
import sys

top, work = sys.argv[1:]
banned = set(open(f"{work}/kit/banned_cells.txt").read().split())


def allowed(match):
    master = match.group(2)
    if re.match(r"XN?OR2", master):
        master = re.sub(r"^XN?OR2", "NAND2", master)
    elif master in banned:
        master = re.sub(r"_SL$", "_L", master)
    return match.group(1) + master


placed = open(top).read()
text = re.sub(r"^( *- \S+ )(\S+)", allowed, placed, flags=re.M)


def write(name, changed, original):
    if changed == original:
        sys.exit(f"could not make the fault {name}")
    open(f"{work}/{name}", "w").write(changed)
    print(f"revision test: wrote {name}")


def component(text, name):
    match = re.search(rf"^ *- {re.escape(name)} \S+ .*?;\n", text, re.M | re.S)
    if not match:
        sys.exit(f"no component {name}")
    return match


def set_count(text, section, delta):
    return re.sub(rf"^{section} (\d+) ;", lambda m: f"{section} {int(m.group(1)) + delta} ;", text, count=1, flags=re.M)


def remove_pin(text, inst, pin):
    return text.replace(f" ( {inst} {pin} )", "", 1)


def add_pin_to_net_with(text, pattern, inst, pin):
    nets = text.index("\nNETS ")
    match = re.compile(pattern).search(text, nets)
    heads = list(re.finditer(r"\n *- \S+", text[nets:match.start()]))
    end = nets + heads[-1].end()
    return text[:end] + f" ( {inst} {pin} )" + text[end:]


def add_net(text, name, pins):
    match = re.search(r"^NETS \d+ ;\n", text, re.M)
    net = f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL ;\n"
    return set_count(text[:match.end()] + net + text[match.end():], "NETS", 1)


def replace_component(text, name, pattern, replacement):
    match = component(text, name)
    return text[:match.start()] + re.sub(pattern, replacement, match.group(0), count=1) + text[match.end():]


write("base.def", text, placed)
flops = re.findall(r"^ *- ((?!spare_)\S+) SDFH\S+", text, re.M)
rewired = remove_pin(text, "spare_g03_aoi22", "A1")
rewired = add_pin_to_net_with(rewired, rf"\( {re.escape(flops[0])} QN \)", "spare_g03_aoi22", "A1")
rewired = remove_pin(rewired, flops[1], "D")
rewired = add_net(rewired, "revision_test_net", [("spare_g03_aoi22", "Y"), (flops[1], "D")])
write("good.def", rewired, text)

# One tap cell a site east, one buffer a size larger, one inverter removed
# and one buffer added beside the others
tap = re.search(r"^ *- (\S+) TAPCELL\S+ ", text, re.M).group(1)
write("moved.def", replace_component(rewired, tap, r"\( (-?\d+) ", lambda m: f"( {int(m.group(1)) + 54} "), rewired)
buffer = re.search(r"^ *- ((?!spare_)\S+) BUFx2_ASAP7_75t_R ", text, re.M).group(1)
write("resized.def", replace_component(rewired, buffer, r"BUFx2_", "BUFx3_"), rewired)
inverter = component(rewired, re.search(r"^ *- ((?!spare_)\S+) INVx2_ASAP7_75t_R ", text, re.M).group(1))
write("removed.def", set_count(rewired[:inverter.start()] + rewired[inverter.end():], "COMPONENTS", -1), rewired)
match = component(rewired, buffer)
added = match.group(0).replace(f"- {buffer} ", f"- {buffer}_revision_test ", 1)
write("added.def", set_count(rewired[:match.end()] + added + rewired[match.end():], "COMPONENTS", 1), rewired)

# A spare NAND2 swapped for a banned XOR2, and the top cut off inside its nets
write("banned.def", replace_component(rewired, "spare_g05_nand2_0", r"NAND2xp5_", "XOR2xp5_"), rewired)
nets = rewired.index("\nNETS ")
write("truncated.def", rewired[:nets + 20000], rewired)

# Netlists of a few cells, one with a banned SLVT inverter
netlist = """module mpe_top (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  AOI22xp5_ASAP7_75t_R spare_g03_aoi22 (.A1(a), .A2(b), .B1(b), .B2(b), .Y(n1));
  INVx2_ASAP7_75t_R u_inverter (.A(n1), .Y(y));
endmodule
"""
write("good.v", netlist, "")
write("banned.v", netlist.replace("INVx2_ASAP7_75t_R", "INVx1_ASAP7_75t_SL"), netlist)
PYTHON

# Run the check with the good inputs, each named one replaced
run() {
    name=$1
    shift
    echo "revision test: $name"
    make --no-print-directory -f tools/checks.mk check-rev1 \
        CHECK_REV1_BANNED="$work/kit/banned_cells.txt" CHECK_REV1_BASE="$work/base.def" \
        CHECK_REV1_DEF="$work/good.def" CHECK_REV1_NETLIST="$work/good.v" "$@" > "$work/$name.log" 2>&1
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
        echo "FAIL: the revision check passes $1"
        status=1
    fi
}

# Good inputs: every item passes and the changes are those made
run good || { echo "FAIL: the revision check fails the good inputs"; status=1; }
for item in banned added removed resized moved; do
    expect_row good "^$item +mpe_top .* PASS$"
done
expect_row good "^revision check: spare spare_g03_aoi22 \(AOI22xp5_ASAP7_75t_R\) rewired$"
expect_row good "^revision check: [0-9]+ spares, 1 used: 1 AOI22xp5_ASAP7_75t_R$"
expect_row good "^revision check: 4 nets rerouted \(3 changed, 1 new, 0 removed\)$"
grep "^| mpe_top" "$work/good.log"

for fault in moved resized removed added; do
    expect_failure $fault CHECK_REV1_DEF="$work/$fault.def"
    expect_row $fault "^$fault +mpe_top +1 .* FAIL$"
    grep "^revision check: $fault " "$work/$fault.log"
done

expect_failure banned CHECK_REV1_DEF="$work/banned.def"
expect_row banned "^banned +mpe_top +1 in DEF, 0 in netlist .* FAIL$"
grep "^banned " "$work/banned.log"

expect_failure banned_netlist CHECK_REV1_NETLIST="$work/banned.v"
expect_row banned_netlist "^banned +mpe_top +0 in DEF, 1 in netlist .* FAIL$"
grep "^banned " "$work/banned_netlist.log"

expect_failure truncated CHECK_REV1_DEF="$work/truncated.def"
expect_row truncated "^revision check: FAIL: .*truncated.def has no complete NETS section"
grep "^revision check: FAIL" "$work/truncated.log"

expect_failure missing_netlist CHECK_REV1_NETLIST="$work/absent.v"
expect_row missing_netlist "^revision check: FAIL: cannot read the netlist .*absent.v"
grep "^revision check: FAIL" "$work/missing_netlist.log"

[ $status -eq 0 ] && echo "PASS: the revision check passes the good revision and fails each fault"
exit $status
