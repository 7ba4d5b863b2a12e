#!/bin/sh
# Port timing report against figures with an unparsed line, a port on no edge and a missing file

cd "$(dirname "$0")/../.." || exit 1
work=build/checks/tests/port_timing
rm -rf "$work"
mkdir -p "$work"

# Small figures files in the form that check-top-model writes
cat > "$work/ss.figures" <<'FIGURES'
corner ss
mode func
source test
port core_clk clock none none
port op_valid input 590.80 -120.00
port res_valid output -192.80 312.90
port apb_pready output 2364.80 108.80
FIGURES
sed 's/^corner ss/corner ff/' "$work/ss.figures" > "$work/ff.figures"
sed 's/^port op_valid input 590.80/port op_valid input 590,80/' "$work/ss.figures" > "$work/unparsed.figures"
{ cat "$work/ss.figures"; echo "port stray_port input 1.00 2.00"; } > "$work/stray.figures"

status=0
expect() {
    name=$1; says=$2; shift 2
    if python3 scripts/port_timing.py "$@" > "$work/$name.log" 2>&1; then
        if [ -n "$says" ]; then
            echo "FAIL: the port timing report passes $name"
            status=1
        fi
    elif [ -z "$says" ]; then
        cat "$work/$name.log"
        echo "FAIL: the port timing report fails $name"
        status=1
    fi
    if [ -n "$says" ] && ! grep -q "$says" "$work/$name.log"; then
        cat "$work/$name.log"
        echo "FAIL: the port timing report on $name does not say '$says'"
        status=1
    fi
}
expect good "" --slow "$work/ss.figures" --fast "$work/ff.figures"
grep -q "^west .*+590.8 (op_valid)" "$work/good.log" || { cat "$work/good.log"; echo "FAIL: the west input setup slack is not in the table"; status=1; }
expect unparsed "unparsed slack" --slow "$work/unparsed.figures" --fast "$work/ff.figures"
expect stray "ports on no edge: stray_port" --slow "$work/stray.figures" --fast "$work/ff.figures"
expect missing "cannot read" --slow "$work/none.figures" --fast "$work/ff.figures"
expect swapped "not ss and ff" --slow "$work/ff.figures" --fast "$work/ss.figures"

[ $status -eq 0 ] && echo "PASS: the port timing report reads good figures and fails an unparsed slack, a port on no edge, a missing file and swapped corners"
exit $status
