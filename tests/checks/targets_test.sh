#!/bin/sh
# Target check against a wide channel, an SLVT-heavy partition and a cut DEF

cd "$(dirname "$0")/../.." || exit 1
work=build/checks/tests/targets
partition=${CHECK_PARTITION_DEF:-build/mpe_partition/placed.def}
top=${CHECK_TOP_DEF:-build/mpe_top/placed.def}
for file in "$partition" "$top"; do
    [ -f "$file" ] || { echo "FAIL: $file is missing"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# Write the faulty layouts
python3 - "$partition" "$top" "$work" <<'PYTHON' || { echo "FAIL: could not write the faulty layouts"; exit 1; }
import re
import sys

partition, top, work = sys.argv[1:]

def write(name, original, changed):
    if changed == original:
        sys.exit(f"could not make the fault {name}")
    open(f"{work}/{name}.def", "w").write(changed)

# Second column moved 3 um east, widening its channel to the first
text = open(top).read()
def widen(match):
    return f"{match.group(1)}( {int(match.group(2)) + 3000} {match.group(3)} )"
write("wide_channel", text, re.sub(r"(- u_partition_[15] mpe_partition \+ (?:FIXED|PLACED) )\( (\d+) (\d+) \)", widen, text))

# Every RVT cell of the partition swapped for its SLVT twin
text = open(partition).read()
write("slvt", text, re.sub(r"(\s[A-Za-z0-9]+_ASAP7_75t_)R(\s)", r"\1SL\2", text))

# Partition DEF cut off before its components
write("truncated", text, text[:text.index("\nCOMPONENTS ")])
PYTHON

run() {
    echo "targets test: $1"
    make --no-print-directory -f tools/checks.mk check-targets CHECK_PARTITION_DEF="$2" CHECK_TOP_DEF="$3" > "$work/$1.log" 2>&1
}

status=0
expect_row() {
    if ! grep -E -q "$2" "$work/$1.log"; then
        tail -5 "$work/$1.log"
        echo "FAIL: $1 has no row matching: $2"
        status=1
    fi
}

# Placed layouts: the fault rows below must pass here
run good "$partition" "$top"
expect_row good "^channel +u_partition_0 to u_partition_1 .* pass$"
expect_row good "^SLVT share +mpe_partition .* pass$"

run wide_channel "$partition" "$work/wide_channel.def"
[ $? -ne 0 ] || { echo "FAIL: the target check passes a wide channel"; status=1; }
expect_row wide_channel "^channel +u_partition_0 to u_partition_1 .* FAIL$"
grep "u_partition_0 to u_partition_1" "$work/wide_channel.log"

run slvt "$work/slvt.def" "$top"
[ $? -ne 0 ] || { echo "FAIL: the target check passes an SLVT-heavy partition"; status=1; }
expect_row slvt "^SLVT share +mpe_partition .* FAIL$"
expect_row slvt "^SLVT share +all levels .* FAIL$"
grep "^SLVT share" "$work/slvt.log"

run truncated "$work/truncated.def" "$top"
if [ $? -eq 0 ] || grep -q " passed, 0 failed" "$work/truncated.log"; then
    echo "FAIL: the target check passes a DEF without components"
    status=1
fi
grep -m 1 "COMPONENTS" "$work/truncated.log"

[ $status -eq 0 ] && echo "PASS: the target check fails each fault"
exit $status
