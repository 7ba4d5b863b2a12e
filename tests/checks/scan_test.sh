#!/bin/sh
# Scan check against a cut chain, a flop that never shifts and a read spare flop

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
scan_flops = {name for name in re.findall(r"-\s+(\S+)\s+SDFH\S*", components) if not name.startswith("spare_")}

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

# A spare flop whose output a spare inverter reads, outside every chain
spare = "spare_g00_flop"
if f"- {spare} SDFH" not in components:
    sys.exit(f"no spare flop {spare}")
changed = text.replace(" ( spare_g00_inv_0 A )", "", 1)
changed = re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) + 1} ;\n- spare_g00_read ( {spare} QN ) ( spare_g00_inv_0 A ) + USE SIGNAL ;",
                 changed, count=1, flags=re.M)
if changed == text:
    sys.exit("could not wire the spare flop")
open(f"{work}/read_spare.def", "w").write(changed)
print(f"scan test: wired {spare}/QN to spare_g00_inv_0/A")
PYTHON

status=0
for case in good cut open_enable read_spare; do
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

# Spare flops that nothing reads are left out, and a read one is not
if ! grep -q "^scan chains: [1-9][0-9]* spare flops that nothing reads left out" "$work/good.log"; then
    echo "FAIL: the scan check left out no idle spare flop in the placed partition"
    status=1
fi
if ! grep -q "FAIL: spare_g00_flop is on no chain" "$work/read_spare.log"; then
    echo "FAIL: the scan check did not name the read spare flop"
    status=1
fi

[ $status -eq 0 ] && echo "PASS: the scan check passes the partition and fails each fault"
exit $status
