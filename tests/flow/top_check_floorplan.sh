#!/bin/bash
# Top floorplan check against bad layouts

set -u
cd "$(dirname "$0")/../.."

placed=build/mpe_top/placed.def
work=build/mpe_top/check_test
if [ ! -f "$placed" ]; then
    echo "FAIL: $placed is missing; run make top-place first"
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

# Lower row partition left unmirrored
write("unmirrored", re.sub(r"(- u_partition_4 mpe_partition \+ FIXED \( \d+ \d+ \)) FS", r"\1 N", text))

# Channel widened by moving the second column 3 um east
def widen(match):
    return f"{match.group(1)}( {int(match.group(2)) + 3000} {match.group(3)} )"
write("wide_channel", re.sub(r"(- u_partition_[15] mpe_partition \+ FIXED )\( (\d+) (\d+) \)", widen, text))

# Result pin moved to the west edge
write("pin_side", re.sub(r"(- res_data\[0\] \+ NET .*?\+ FIXED \( )\d+( \d+ \))", r"\g<1>42\2", text, flags=re.S, count=1))

# Chain 33 cut after its input buffer
write("broken_chain", re.sub(r"(- scan_chain_33_in \( scan_chain_33_in_buffer Y \)) \( [^)]* \)", r"\1", text))
PYTHON
[ $? -eq 0 ] || { echo "FAIL: could not write the faulty layouts"; exit 1; }

status=0
for case in good unmirrored wide_channel pin_side broken_chain; do
    echo "Checking $case"
    make --no-print-directory top-check TOP_CHECK_DEF="$work/$case.def" > "$work/$case.log" 2>&1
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
[ $status -eq 0 ] && echo "PASS: the check passes the placed top and fails each fault"
exit $status
