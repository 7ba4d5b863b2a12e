#!/bin/sh
# Scan check against a cut chain and a flop that never shifts

cd "$(dirname "$0")/../.." || exit 1
work=build/checks/tests/scan
placed=${CHECK_PARTITION_DEF:-build/mpe_partition/placed.def}
if [ ! -f "$placed" ]; then
    echo "FAIL: $placed is missing"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Write one copy of the partition DEF for each fault
python3 - "$placed" "$work" <<'PYTHON' || { echo "FAIL: could not write the faulty layouts"; exit 1; }
import re
import sys

placed, work = sys.argv[1], sys.argv[2]
text = open(placed).read()
components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
scan_flops = set(re.findall(r"-\s+(\S+)\s+SDFH\S*", components))

def cut(pin):
    for match in re.finditer(r"\(\s+(\S+)\s+" + pin + r"\s+\)", text[text.index("\nNETS "):]):
        if match.group(1) in scan_flops:
            start = text.index("\nNETS ") + match.start()
            return text[:start] + text[start + len(match.group(0)):], match.group(1)
    sys.exit(f"no scan flop with {pin} connected")

# A flop's scan input taken off its chain
changed, flop = cut("SI")
open(f"{work}/cut.def", "w").write(changed)
print(f"scan test: cut the scan input of {flop}")

# A flop whose scan enable is left open, so it never shifts
changed, flop = cut("SE")
open(f"{work}/open_enable.def", "w").write(changed)
print(f"scan test: left the scan enable of {flop} open")
PYTHON

status=0
for case in good cut open_enable; do
    def=$work/$case.def
    [ $case = good ] && def=$placed
    echo "scan test: $case"
    make --no-print-directory -f tools/checks.mk check-scan-partition CHECK_PARTITION_DEF="$def" CHECKS_BUILD="$work/$case" > "$work/$case.log" 2>&1
    result=$?
    grep -E "^FAIL|broken" "$work/$case.log" | head -3
    if [ $case = good ] && [ $result -ne 0 ]; then
        echo "FAIL: the scan check fails the placed partition"
        status=1
    elif [ $case != good ] && [ $result -eq 0 ]; then
        echo "FAIL: the scan check passes the fault $case"
        status=1
    fi
done

# The open enable must be found by the shift run, since the trace cannot see it
if ! grep -q "FAIL: check-scan shift" "$work/open_enable.log"; then
    echo "FAIL: the shift run did not find the open scan enable"
    status=1
fi

[ $status -eq 0 ] && echo "PASS: the scan check passes the partition and fails each fault"
exit $status
