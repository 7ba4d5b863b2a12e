#!/bin/bash
# Placement checks against bad constraints

set -u
cd "$(dirname "$0")/../.."

sdc=constraints/mpe_partition.sdc
work=build/mpe_partition/check_test
if [ ! -f build/mpe_partition/placed.def ]; then
    echo "FAIL: build/mpe_partition/placed.def is missing; run make partition-place first"
    exit 1
fi
mkdir -p "$work"

# Write one copy of the constraints for each fault
cp "$sdc" "$work/good.sdc"
sed 's/set_load 10 \[all_outputs\]/set_load 10 [get_ports drain_result]/' "$sdc" > "$work/no_match.sdc"
sed '/set_output_delay .* -max /d' "$sdc" > "$work/unconstrained.sdc"
for case in no_match unconstrained; do
    if cmp -s "$sdc" "$work/$case.sdc"; then
        echo "FAIL: could not make the fault $case"
        exit 1
    fi
done

status=0
for case in good no_match unconstrained; do
    echo "Checking $case"
    make --no-print-directory partition-check-placed PARTITION_CHECK_SDC="$work/$case.sdc" > "$work/$case.log" 2>&1
    result=$?
    grep "ERROR\|FAIL" "$work/$case.log" | head -3
    if [ "$case" = good ] && [ $result -ne 0 ]; then
        echo "FAIL: the committed constraints did not pass"
        status=1
    elif [ "$case" != good ] && [ $result -eq 0 ]; then
        echo "FAIL: the fault $case was not found"
        status=1
    fi
done
[ $status -eq 0 ] && echo "PASS: the checks pass the committed constraints and fail each fault"
exit $status
