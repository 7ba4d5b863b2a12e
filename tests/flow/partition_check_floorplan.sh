#!/bin/bash
# Partition floorplan check against bad layouts

set -u
cd "$(dirname "$0")/../.."

placed=build/mpe_partition/placed.def
work=build/mpe_partition/check_test
if [ ! -f "$placed" ]; then
    echo "FAIL: $placed is missing; run make partition-place first"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Write one copy of the placed DEF for each fault
python3 - "$placed" "$work" <<'PYTHON'
import re
import sys

placed, work = sys.argv[1], sys.argv[2]
text = open(placed).read()

def write(name, changed):
    if name != "good" and changed == text:
        sys.exit(f"could not make the fault {name}")
    open(f"{work}/{name}.def", "w").write(changed)

write("good", text)

# West accumulator macro moved 2 um off the core edge
def shift(match):
    return f"{match.group(1)}( {int(match.group(2)) + 2000} {match.group(3)} )"
write("macro_moved", re.sub(r"(- u_acc_t0_p0\.u_macro fakeregfile_64x64 \+ FIXED )\( (\d+) (\d+) \)", shift, text))

# West accumulator macro left unmirrored, its pins toward the core edge
write("macro_unmirrored", re.sub(r"(- u_acc_t1_p0\.u_macro fakeregfile_64x64 \+ FIXED \( \d+ \d+ \)) FN", r"\1 N", text))

# Drain pin moved to the north edge
die_top = int(re.search(r"DIEAREA \( \d+ \d+ \) \( \d+ (\d+) \)", text).group(1))
def north(match):
    return f"{match.group(1)}{match.group(2)} {die_top - 42} ) S"
write("pin_side", re.sub(r"(- drain_data\[0\] \+ NET .*?\+ PLACED \( )(\d+) \d+ \) N", north, text, flags=re.S, count=1))

# Chain 2 cut at its input
write("broken_chain", re.sub(r"(- scan_in\[2\] \( PIN scan_in\[2\] \)) \( [^)]* \)", r"\1", text))
PYTHON
[ $? -eq 0 ] || { echo "FAIL: could not write the faulty layouts"; exit 1; }

status=0
for case in good macro_moved macro_unmirrored pin_side broken_chain; do
    echo "Checking $case"
    make --no-print-directory partition-check-floorplan PARTITION_CHECK_DEF="$work/$case.def" > "$work/$case.log" 2>&1
    result=$?
    grep "FAIL" "$work/$case.log" | head -3
    if [ "$case" = good ] && [ $result -ne 0 ]; then
        echo "FAIL: the placed layout did not pass"
        status=1
    elif [ "$case" != good ] && [ $result -eq 0 ]; then
        echo "FAIL: the fault $case was not found"
        status=1
    fi
done
[ $status -eq 0 ] && echo "PASS: the check passes the placed partition and fails each fault"
exit $status
