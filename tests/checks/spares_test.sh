#!/bin/sh
# Spare cell check against missing, extra, changed, wired and far spares, and a
# metal revision's list of used spares

cd "$(dirname "$0")/../.." || exit 1
work=build/checks/tests/spares
partition=${CHECK_PARTITION_DEF:-build/mpe_partition/placed.def}
top=${CHECK_TOP_DEF:-build/mpe_top/placed.def}
partition_lef=${CHECK_PARTITION_LEF:-build/mpe_partition/views/mpe_partition.lef}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
for file in "$partition" "$top" "$partition_lef"; do
    [ -f "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# Write the banned list from the installed kit
echo "spares test: banned list from $kit"
python3 scripts/kit_update.py --kit "$kit" --out "$work/kit" > "$work/kit.log" 2>&1 \
    || { cat "$work/kit.log"; echo "FAIL: could not write the banned list"; exit 1; }

# Write one faulty copy of a layout or plan for each case
python3 - "$partition" "$top" "$work" <<'PYTHON' || { echo "FAIL: could not write the faulty inputs"; exit 1; }
import re
import sys

partition, top, work = sys.argv[1:]
text = open(partition).read()
top_text = open(top).read()


def write(name, changed, original):
    if changed == original:
        sys.exit(f"could not make the fault {name}")
    open(f"{work}/{name}", "w").write(changed)
    print(f"spares test: wrote {name}")


def component(text, name):
    match = re.search(rf"^ *- {name} \S+ .*?;\n", text, re.M | re.S)
    if not match:
        sys.exit(f"no component {name}")
    return match


def set_count(text, section, delta):
    return re.sub(rf"^{section} (\d+) ;", lambda m: f"{section} {int(m.group(1)) + delta} ;", text, count=1, flags=re.M)


def drop_component(text, name):
    match = component(text, name)
    return set_count(text[:match.start()] + text[match.end():], "COMPONENTS", -1)


def shift_component(text, name, dx, dy):
    match = component(text, name)
    moved = re.sub(r"\( (-?\d+) (-?\d+) \)", lambda m: f"( {int(m.group(1)) + dx} {int(m.group(2)) + dy} )",
                   match.group(0), count=1)
    return text[:match.start()] + moved + text[match.end():]


def rename_master(text, name, master):
    match = component(text, name)
    changed = re.sub(r"^( *- \S+ )\S+", lambda m: m.group(1) + master, match.group(0))
    return text[:match.start()] + changed + text[match.end():]


def remove_pin(text, inst, pin):
    return text.replace(f" ( {inst} {pin} )", "", 1)


def add_pin_to_net_with(text, pattern, inst, pin):
    nets = text.index("\nNETS ")
    match = re.compile(pattern).search(text, nets)
    if not match:
        sys.exit(f"no net matching {pattern}")
    heads = list(re.finditer(r"\n *- \S+", text[nets:match.start()]))
    if not heads:
        sys.exit(f"no net head before {pattern}")
    end = nets + heads[-1].end()
    return text[:end] + f" ( {inst} {pin} )" + text[end:]


def design_flop(text):
    names = re.findall(r"^ *- ((?!spare_)\S+) SDFH\S+", text, re.M)
    if not names:
        sys.exit("no design scan flop")
    return names[0]


flop = design_flop(text)

# A spare gone, and one beyond the plan
write("missing.def", drop_component(text, "spare_g03_nand2_1"), text)
match = component(text, "spare_g04_nand2_0")
extra = match.group(0).replace("spare_g04_nand2_0", "spare_g04_nand2_9")
write("extra.def", set_count(text[:match.end()] + extra + text[match.end():], "COMPONENTS", 1), text)

# A spare of another master, one of a banned master, and one no longer fixed
write("resized.def", rename_master(text, "spare_g05_buf", "BUFx2_ASAP7_75t_R"), text)
write("banned.def", rename_master(text, "spare_g06_inv_0", "INVx1_ASAP7_75t_SL"), text)
match = component(text, "spare_g15_aoi22")
write("placed.def", text[:match.start()] + match.group(0).replace("FIXED", "PLACED") + text[match.end():], text)

# A spare input left open, an output wired to a design net, a flop on the
# clock and one in a scan chain
write("untied.def", remove_pin(text, "spare_g07_nor2_0", "A"), text)
write("output.def", add_pin_to_net_with(text, rf"\( {re.escape(flop)} D \)", "spare_g08_inv_1", "Y"), text)
clocked = remove_pin(text, "spare_g09_flop", "CLK")
write("clock.def", add_pin_to_net_with(clocked, rf"\( {re.escape(flop)} CLK \)", "spare_g09_flop", "CLK"), text)
chained = remove_pin(text, "spare_g10_flop", "SI")
write("chain.def", add_pin_to_net_with(chained, rf"\( {re.escape(flop)} SI \)", "spare_g10_flop", "SI"), text)

# A group moved 10 um east of its planned place
moved = text
for suffix in ("tiehi", "nand2_0", "nand2_1", "aoi22", "flop", "maj", "buf", "oai22", "inv_0", "inv_1",
               "nor2_0", "nor2_1", "tielo"):
    moved = shift_component(moved, f"spare_g13_{suffix}", 10000, 0)
write("far_group.def", moved, text)

# Four middle groups taken out of the plan and the layout
plan = open("flow/partition/spare_groups.txt").read()
gapped_plan = re.sub(r"^spare_g(06|07|11|12) .*\n", "", plan, flags=re.M)
write("gapped_plan.txt", gapped_plan, plan)
gapped = text
for name in re.findall(r"^ *- (spare_g(?:06|07|11|12)_\w+) ", text, re.M):
    gapped = drop_component(gapped, name)
write("gapped.def", gapped, text)

# The west strip of the top without its groups
top_plan = open("flow/top/spare_groups.txt").read()
west_plan = re.sub(r"^spare_g0[0-5] .*\n", "", top_plan, flags=re.M)
write("top_gapped_plan.txt", west_plan, top_plan)
west = top_text
for name in re.findall(r"^ *- (spare_g0[0-5]_\w+) ", top_text, re.M):
    west = drop_component(west, name)
write("top_gapped.def", west, top_text)

# An ECO that moved one spare by a site and swapped another's threshold voltage
eco = shift_component(text, "spare_g14_maj", 54, 0)
write("eco_moved.def", eco, text)
write("eco_swapped.def", rename_master(text, "spare_g16_nand2_0", "NAND2xp5_ASAP7_75t_L"), text)


def add_net(text, name, pins):
    match = re.search(r"^NETS \d+ ;\n", text, re.M)
    net = f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in pins) + " + USE SIGNAL ;\n"
    return set_count(text[:match.end()] + net + text[match.end():], "NETS", 1)


# A metal revision of the top that takes one input of an AOI22 off its tie
# and drives a design flop from its output, the same moved by a site, and
# with a second spare's output wired
top_flops = re.findall(r"^ *- ((?!spare_)\S+) SDFH\S+", top_text, re.M)
if len(top_flops) < 3:
    sys.exit("fewer than three design scan flops in the top")
rewired = remove_pin(top_text, "spare_g03_aoi22", "A1")
rewired = add_pin_to_net_with(rewired, rf"\( {re.escape(top_flops[0])} QN \)", "spare_g03_aoi22", "A1")
rewired = remove_pin(rewired, top_flops[1], "D")
rewired = add_net(rewired, "spare_test_net", [("spare_g03_aoi22", "Y"), (top_flops[1], "D")])
write("rev_rewired.def", rewired, top_text)
write("rev_moved.def", shift_component(rewired, "spare_g03_aoi22", 54, 0), rewired)
write("rev_output.def", add_pin_to_net_with(rewired, rf"\( {re.escape(top_flops[2])} D \)", "spare_g04_inv_0", "Y"),
      rewired)

# Used lists: the AOI22, none, names that are not spares, and two names on a line
open(f"{work}/rev_used.txt", "w").write("# Spares of the test change\n\nspare_g03_aoi22\n")
open(f"{work}/rev_none.txt", "w").write("# No spare used\n")
open(f"{work}/rev_not_spare.txt", "w").write(f"spare_g03_aoi22\nspare_g03_nand2_7\n{top_flops[0]}\n")
open(f"{work}/rev_two.txt", "w").write("spare_g03_aoi22 spare_g03_inv_0\n")
print("spares test: wrote the used lists")
PYTHON

lefs="$kit/lef/asap7_tech_1x_201209.lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit/lef/asap7sc7p5t_28_R_1x_220121a.lef"
lefs="$lefs $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef $kit/lef/fakeram7_64x256.lef $kit/lef/fakeregfile_64x64.lef"

# Run the check on one level: case name, level, DEF, and further options
run() {
    name=$1
    level=$2
    def=$3
    shift 3
    plan=flow/$level/spare_groups.txt
    extra_lef=
    [ "$level" = top ] && extra_lef=$partition_lef
    echo "spares test: $name"
    # shellcheck disable=SC2086
    python3 scripts/check_spares.py --level "$level" --def "$def" --plan "$plan" \
        --banned "$work/kit/banned_cells.txt" --lef $lefs $extra_lef "$@" > "$work/$name.log" 2>&1
}

status=0
expect_pass() {
    if ! run "$@"; then
        tail -8 "$work/$1.log"
        echo "FAIL: the spare check fails $1"
        status=1
    fi
    grep "^spares: [0-9]\|farthest" "$work/$1.log"
}

# Fail a case, and require the line that names its cause
expect_failure() {
    name=$1
    line=$2
    shift 2
    if run "$name" "$@"; then
        echo "FAIL: the spare check passes $name"
        status=1
    elif ! grep -E -q "$line" "$work/$name.log"; then
        tail -5 "$work/$name.log"
        echo "FAIL: $name failed without a line matching: $line"
        status=1
    else
        grep -E -m1 "$line" "$work/$name.log"
    fi
}

# Require a line in the log of a case
expect_row() {
    grep -E -q "$2" "$work/$1.log" || { echo "FAIL: $1 has no line matching: $2"; status=1; }
}

expect_pass good partition "$partition"
expect_pass top_good top "$top"
expect_pass eco_same partition "$partition" --frozen "$partition"

expect_failure missing "missing spare spare_g03_nand2_1" partition "$work/missing.def"
expect_failure extra "extra spare spare_g04_nand2_9" partition "$work/extra.def"
expect_failure resized "spare_g05_buf is BUFx2_ASAP7_75t_R, the plan has" partition "$work/resized.def"
expect_failure banned "spare_g06_inv_0 is INVx1_ASAP7_75t_SL, which the kit update bans" partition "$work/banned.def"
expect_failure placed "spare_g15_aoi22 is PLACED, not FIXED" partition "$work/placed.def"
expect_failure untied "spare_g07_nor2_0/A is not tied" partition "$work/untied.def"
expect_failure output "spare_g08_inv_1/Y is connected" partition "$work/output.def"
expect_failure clock "spare_g09_flop/CLK is on a clock net" partition "$work/clock.def"
expect_failure chain "spare_g10_flop/SI is in a scan chain" partition "$work/chain.def"
expect_failure far_group "spare_g13 is centred at .* from its planned" partition "$work/far_group.def"
expect_failure gapped "\(core\) is .* um from the nearest group .*, over 20 um" partition "$work/gapped.def" \
    --plan "$work/gapped_plan.txt"
expect_failure top_gapped "\(west strip\) is .* um from the nearest group .*, over 40 um" top "$work/top_gapped.def" \
    --plan "$work/top_gapped_plan.txt"
expect_failure eco_moved "spare_g14_maj changed from" partition "$work/eco_moved.def" --frozen "$partition"
expect_failure eco_swapped "spare_g16_nand2_0 changed from" partition "$work/eco_swapped.def" --frozen "$partition"

# The metal revision: the listed spare passes, and each fault of the list fails
expect_pass rev_good top "$work/rev_rewired.def" --frozen "$top" --used "$work/rev_used.txt"
expect_row rev_good "^spares: 1 of 1 listed spares used$"
expect_failure rev_unlisted "spare_g03_aoi22 is used, and .*rev_none.txt does not name it" top "$work/rev_rewired.def" \
    --frozen "$top" --used "$work/rev_none.txt"
expect_failure rev_unused "spare_g03_aoi22 is in .*rev_used.txt but is not used" top "$top" \
    --frozen "$top" --used "$work/rev_used.txt"
expect_failure rev_output "spare_g04_inv_0 is used, and .*rev_used.txt does not name it" top "$work/rev_output.def" \
    --frozen "$top" --used "$work/rev_used.txt"
expect_failure rev_not_spare "spare_g03_nand2_7 of .*rev_not_spare.txt is not a spare" top "$work/rev_rewired.def" \
    --frozen "$top" --used "$work/rev_not_spare.txt"
expect_failure rev_moved "spare_g03_aoi22 changed from" top "$work/rev_moved.def" --frozen "$top" --used "$work/rev_used.txt"
expect_failure rev_two "rev_two.txt:1: unparsed line" top "$work/rev_rewired.def" --frozen "$top" --used "$work/rev_two.txt"
expect_failure rev_no_frozen "needs --frozen" top "$work/rev_rewired.def" --used "$work/rev_used.txt"
expect_failure rev_no_list "cannot read the used list" top "$work/rev_rewired.def" --frozen "$top" --used "$work/none.txt"
expect_failure rev_without_list "spare_g03_aoi22/Y is connected" top "$work/rev_rewired.def" --frozen "$top"

expect_failure no_layout "cannot read the DEF" partition "$work/none.def"
expect_failure no_banned "cannot read the banned list" partition "$partition" --banned "$work/none.txt"

[ $status -eq 0 ] && echo "PASS: the spare check passes both levels and a listed spare, and fails each fault"
exit $status
