#!/bin/sh
# Clock report against missing and cut parasitics, a layout without its tree and a late partition

cd "$(dirname "$0")/../.." || exit 1
work=build/checks/clock/test
layout=${CLOCK_TEST_LAYOUT:-build/mpe_partition/final.def}
spef_dir=${CLOCK_TEST_SPEF_DIR:-build/mpe_partition/signoff/parasitics}
top_layout=${CLOCK_TEST_TOP_LAYOUT:-build/mpe_top/final.def}
top_spef_dir=${CLOCK_TEST_TOP_SPEF_DIR:-build/mpe_top/signoff/parasitics}
rm -rf "$work"
mkdir -p "$work/spef_cut"

# Start from the routed partition and its parasitics
if [ ! -f "$layout" ] || [ ! -f "$spef_dir/SS.spef" ]; then
    echo "FAIL: the clock report test needs the routed partition ($layout) and $spef_dir/SS.spef"
    exit 1
fi

if [ ! -f "$top_layout" ] || [ ! -f "$top_spef_dir/SS.spef" ]; then
    echo "FAIL: the clock report test needs the routed top ($top_layout) and $top_spef_dir/SS.spef"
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

# Delay the clock into one partition by 60 ps of wire, which moves the mean
# over all eight copies by less than the limit
{
    cat constraints/mpe_top.sdc
    echo 'set late_pin [get_pins u_partition_0/core_clk]'
    echo 'set late_driver [get_pins -of_objects [get_nets -of_objects $late_pin] -filter "direction == output"]'
    echo 'set_assigned_delay -net -from $late_driver -to $late_pin 60'
} > "$work/late_partition.sdc"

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

# Check the top with its partitions, and then with one partition late
run_top() {
    case=$1
    shift
    echo "clock test: $case"
    make --no-print-directory -f tools/checks.mk check-clocks CHECKS_BUILD="$work/$case" \
        CHECK_CLOCK_LEVELS="partition top" CHECK_CLOCK_CORNERS=ss CHECK_CLOCK_PARTITION_LAYOUT="$layout" \
        CHECK_PARTITION_SPEF_DIR="$spef_dir" CHECK_CLOCK_TOP_LAYOUT="$top_layout" CHECK_TOP_SPEF_DIR="$top_spef_dir" \
        "$@" > "$work/$case.log" 2>&1
}

run_top routed_top
result=$?
if [ $result -ne 0 ] || [ "$(grep -c "^CLOCK REPORT DONE" "$work/routed_top.log")" -ne 2 ]; then
    grep FAIL "$work/routed_top.log" | head -5
    echo "FAIL: the clock report fails the routed top"
    status=1
else
    grep -m 1 "partition mean less top register mean" "$work/routed_top.log"
fi

run_top late_partition CHECK_TOP_SDC="$work/late_partition.sdc"
result=$?
expect late_partition "registers of u_partition_0 arrive .* beyond the 20.0 ps limit"
if [ "$(grep -c "^FAIL: core_clk registers of" "$work/late_partition.log")" -ne 1 ]; then
    echo "FAIL: the late partition test failed other partitions than u_partition_0"
    status=1
fi

[ $status -eq 0 ] && echo "PASS: the clock report fails each bad input"
exit $status
