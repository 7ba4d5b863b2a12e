#!/bin/sh
# Clock offset of each partition copy in the clock report and flat timing

cd "$(dirname "$0")/../.." || exit 1
work=build/checks/tests/clock_offset
partition_layout=${CLOCK_TEST_LAYOUT:-build/mpe_partition/final.def}
partition_spef_dir=${CLOCK_TEST_SPEF_DIR:-build/mpe_partition/signoff/parasitics}
top_layout=${CLOCK_TEST_TOP_LAYOUT:-build/mpe_top/final.def}
top_spef_dir=${CLOCK_TEST_TOP_SPEF_DIR:-build/mpe_top/signoff/parasitics}
rm -rf "$work"
mkdir -p "$work"

# Start from the routed levels and their parasitics
for file in "$partition_layout" "$partition_spef_dir/SS.spef" "$top_layout" "$top_spef_dir/SS.spef"; do
    if [ ! -f "$file" ]; then
        echo "FAIL: the clock offset test needs the routed partition and top and their parasitics, and $file is missing"
        exit 1
    fi
done

# Delay the clock into u_partition_0 by 60 ps of wire, which moves the mean
# over all eight copies by less than the limit. The top's view of the
# partition ends at its clock pin, and the flat netlist at the first cells
# inside it.
{
    cat constraints/mpe_top.sdc
    echo 'set late_pin [get_pins u_partition_0/core_clk]'
    echo 'set late_driver [get_pins -of_objects [get_nets -of_objects $late_pin] -filter "direction == output"]'
    echo 'set_assigned_delay -net -from $late_driver -to $late_pin 60'
} > "$work/late_view.sdc"
{
    cat constraints/mpe_top.sdc
    echo 'set late_pin [get_pins u_partition_0/core_clk]'
    echo 'set late_driver [get_pins -of_objects [get_nets -of_objects $late_pin] -filter "direction == output"]'
    echo 'set late_loads [get_pins -of_objects [get_nets u_partition_0/core_clk] -filter "direction == input && is_hierarchical == 0"]'
    echo 'set_assigned_delay -net -from $late_driver -to $late_loads 60'
} > "$work/late_flat.sdc"

clocks() {
    case=$1
    shift
    echo "clock offset test: clock report, $case"
    make --no-print-directory -f tools/checks.mk check-clocks CHECKS_BUILD="$work/$case" \
        CHECK_CLOCK_LEVELS="partition top" CHECK_CLOCK_CORNERS=ss \
        CHECK_CLOCK_PARTITION_LAYOUT="$partition_layout" CHECK_PARTITION_SPEF_DIR="$partition_spef_dir" \
        CHECK_CLOCK_TOP_LAYOUT="$top_layout" CHECK_TOP_SPEF_DIR="$top_spef_dir" "$@" > "$work/$case.log" 2>&1
}

flat() {
    case=$1
    shift
    echo "clock offset test: flat timing, $case"
    make --no-print-directory -f tools/checks.mk check-flat-timing CHECKS_BUILD="$work/$case" \
        CHECK_FLAT_MODES=func CHECK_FLAT_CORNERS=ss CHECK_PARTITION_SPEF_DIR="$partition_spef_dir" \
        CHECK_TOP_SPEF_DIR="$top_spef_dir" "$@" > "$work/$case.log" 2>&1
}

status=0
passes() {
    case=$1
    pattern=$2
    if [ "$result" -ne 0 ]; then
        grep FAIL "$work/$case.log" | head -5
        echo "FAIL: the routed top fails $case, so the late copy below would prove nothing"
        status=1
    else
        grep -m 1 "$pattern" "$work/$case.log"
    fi
}

fails_one_copy() {
    case=$1
    pattern=$2
    count=$(grep -c "$pattern" "$work/$case.log")
    if [ "$result" -eq 0 ]; then
        echo "FAIL: $case passes with u_partition_0 late"
        status=1
    elif [ "$count" -ne 1 ] || ! grep "$pattern" "$work/$case.log" | grep -q u_partition_0; then
        grep FAIL "$work/$case.log" | head -5
        echo "FAIL: $case did not fail u_partition_0 alone on its offset"
        status=1
    else
        grep -m 1 "$pattern" "$work/$case.log"
    fi
}

# Check that the routed top passes, so that each failure has its own cause
clocks routed_clocks
result=$?
passes routed_clocks "partition mean less top register mean"

flat routed_flat
result=$?
passes routed_flat "in u_partition_0 arrive"

# Check that each limit fails the late copy and no other
clocks late_clocks CHECK_TOP_SDC="$work/late_view.sdc"
result=$?
fails_one_copy late_clocks "^FAIL: core_clk registers of .* beyond the 20.0 ps limit"

flat late_flat CHECK_TOP_SDC="$work/late_flat.sdc"
result=$?
fails_one_copy late_flat "^FAIL: core_clk registers in .* beyond the 20.0 ps limit"

[ $status -eq 0 ] && echo "PASS: the clock report and flat timing each fail a late partition copy"
exit $status
