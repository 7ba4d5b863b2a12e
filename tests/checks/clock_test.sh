#!/bin/sh
# Clock report against missing and cut parasitics, a layout without its tree
# and a spare flop that is read but not clocked

cd "$(dirname "$0")/../.." || exit 1
work=build/checks/clock/test
layout=${CLOCK_TEST_LAYOUT:-build/mpe_partition/final.def}
spef_dir=${CLOCK_TEST_SPEF_DIR:-build/mpe_partition/signoff/parasitics}
rm -rf "$work"
mkdir -p "$work/spef_cut"

# Start from the routed partition and its parasitics
if [ ! -f "$layout" ] || [ ! -f "$spef_dir/SS.spef" ]; then
    echo "FAIL: the clock report test needs the routed partition ($layout) and $spef_dir/SS.spef"
    exit 1
fi

# Cut the parasitics at half their length
size=$(wc -c < "$spef_dir/SS.spef")
head -c $((size / 2)) "$spef_dir/SS.spef" > "$work/spef_cut/SS.spef"

# Remove every clock buffer and its pins, which leaves the registers' clock nets undriven
sed -E -e '/^ *- clkbuf_[^ ]+ [^ ]+ .*;$/d' -e 's/\( clkbuf_[^ ]+ [AY] \) ?//g' "$layout" > "$work/no_tree.def"
if grep -q clkbuf_ "$work/no_tree.def" || cmp -s "$layout" "$work/no_tree.def"; then
    echo "FAIL: could not remove the clock buffers from $layout"
    exit 1
fi

# Wire a spare flop's output to a spare inverter, leaving its clock on the tie
python3 - "$layout" "$work/read_spare.def" <<'PYTHON' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
if "- spare_g00_flop SDFH" not in text:
    sys.exit("FAIL: no spare flop spare_g00_flop in the layout")
changed = text.replace(" ( spare_g00_inv_0 A )", "", 1)
changed = re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) + 1} ;\n- spare_g00_read ( spare_g00_flop QN ) ( spare_g00_inv_0 A ) + USE SIGNAL ;",
                 changed, count=1, flags=re.M)
if changed == text:
    sys.exit("FAIL: could not wire the spare flop")
open(sys.argv[2], "w").write(changed)
print("clock test: wired spare_g00_flop/QN to spare_g00_inv_0/A")
PYTHON

run() {
    case=$1
    shift
    echo "clock test: $case"
    make --no-print-directory -f tools/checks.mk check-clocks CHECKS_BUILD="$work/$case" \
        CHECK_CLOCK_LEVELS=partition CHECK_CLOCK_CORNERS=ss CHECK_CLOCK_PARTITION_LAYOUT="$layout" \
        CHECK_PARTITION_SPEF_DIR="$spef_dir" "$@" > "$work/$case.log" 2>&1
}

status=0
expect() {
    case=$1
    pattern=$2
    if [ "$result" -eq 0 ]; then
        echo "FAIL: the clock report passes $case"
        status=1
    elif ! grep -q "$pattern" "$work/$case.log"; then
        tail -5 "$work/$case.log"
        echo "FAIL: the clock report failed $case without saying: $pattern"
        status=1
    else
        grep -m 1 "$pattern" "$work/$case.log"
    fi
}

# Check that the good inputs pass, so that each failure below has its own cause
run routed
result=$?
if [ $result -ne 0 ] || ! grep -q "^CLOCK REPORT DONE" "$work/routed.log"; then
    tail -5 "$work/routed.log"
    echo "FAIL: the clock report fails the routed partition"
    status=1
else
    grep -m 1 "insertion delay at registers, mean" "$work/routed.log"
fi

run no_parasitics CHECK_PARTITION_SPEF_DIR="$work/none"
result=$?
expect no_parasitics "SS.spef is missing"

run cut_parasitics CHECK_PARTITION_SPEF_DIR="$work/spef_cut"
result=$?
expect cut_parasitics "loaded drivers have no parasitics"

run no_tree CHECK_CLOCK_PARTITION_LAYOUT="$work/no_tree.def"
result=$?
expect no_tree "clock pins have no clock arrival"

run read_spare CHECK_CLOCK_PARTITION_LAYOUT="$work/read_spare.def"
result=$?
expect read_spare "clock pins have no clock arrival, among them spare_g00_flop/CLK"

[ $status -eq 0 ] && echo "PASS: the clock report fails each bad input"
exit $status
