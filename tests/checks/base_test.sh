#!/bin/sh
# Base comparison against an altered layout and damaged records

cd "$(dirname "$0")/../.." || exit 1
work=build/checks/tests/base
def=${CHECK_REV1_BASE:-build/mpe_top_eco/final.def}
record=runs/release_1_1.rst
level=mpe_top_eco
[ -f "$def" ] || { echo "FAIL: $def is missing, so the base comparison cannot be shown to pass"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# Write a copy of the layout with one cell a site east, and the damaged records
python3 - "$def" "$record" "$level" "$work" <<'PYTHON' || { echo "FAIL: could not write the faulty inputs"; exit 1; }
import re
import sys

def_file, record, level, work = sys.argv[1:]


def write(name, changed, original):
    if changed == original:
        sys.exit(f"could not make the fault {name}")
    open(f"{work}/{name}", "w").write(changed)
    print(f"base test: wrote {name}")


text = open(def_file).read()
start = text.index("\nCOMPONENTS ")
match = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)").search(text, start)
moved = f"+ {match.group(1)} ( {int(match.group(2)) + 54} {match.group(3)} )"
write("moved.def", text[:match.start()] + moved + text[match.end():], text)

record_text = open(record).read()
line = re.search(rf"^( +{level} +)([0-9a-f]{{32}})$", record_text, re.M)
if not line:
    sys.exit(f"{record} has no line for {level}")
write("cut_sum.rst", record_text[:line.start()] + line.group(1) + line.group(2)[:31] + record_text[line.end():],
      record_text)
write("no_level.rst", record_text[:line.start()] + record_text[line.end() + 1:], record_text)
write("no_section.rst", record_text.replace("\nFinal DEFs\n", "\nFinal layouts\n", 1), record_text)
PYTHON

# Run the check: case name, record, DEF
run() {
    echo "base test: $1"
    python3 scripts/check_base.py --record "$2" --level "$level" --def "$3" > "$work/$1.log" 2>&1
}

status=0
if run good "$record" "$def"; then
    grep "^base: $level" "$work/good.log"
else
    cat "$work/good.log"
    echo "FAIL: the base comparison fails $def"
    status=1
fi

# Fail a case, and require the line that names its cause
expect_failure() {
    name=$1
    line=$2
    shift 2
    if run "$name" "$@"; then
        echo "FAIL: the base comparison passes $name"
        status=1
    elif ! grep -E -q "$line" "$work/$name.log"; then
        tail -5 "$work/$name.log"
        echo "FAIL: $name failed without a line matching: $line"
        status=1
    else
        grep -E -m1 "$line" "$work/$name.log"
    fi
}

expect_failure moved "moved.def differs from $level" "$record" "$work/moved.def"
expect_failure no_layout "cannot read the DEF" "$record" "$work/none.def"
expect_failure cut_sum "cannot read the line '$level " "$work/cut_sum.rst" "$def"
expect_failure no_level "gives no sum for $level" "$work/no_level.rst" "$def"
expect_failure no_section "has no section 'Final DEFs'" "$work/no_section.rst" "$def"
expect_failure no_record "cannot read the record" "$work/none.rst" "$def"

[ $status -eq 0 ] && echo "PASS: the base comparison passes $def and fails each fault"
exit $status
