#!/bin/sh
# Flat timing check against missing, unreadable and partial parasitics and a missed clock

cd "$(dirname "$0")/../.." || exit 1
work=build/checks/tests/flat_timing
rm -rf "$work"
mkdir -p "$work/spef_bad" "$work/spef_partial"

# Parasitics that cannot be read
echo "*SPEF \"broken" > "$work/spef_bad/SS.spef"

# Parasitics of the clock port's net alone
cat > "$work/spef_partial/SS.spef" <<'SPEF'
*SPEF "ieee 1481-1999"
*DESIGN "mpe_top"
*DATE "unknown"
*VENDOR "none"
*PROGRAM "none"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*D_NET core_clk 1.0
*CONN
*P core_clk I
*CAP
1 core_clk 1.0
*END
SPEF

# A core clock far faster than any path
sed 's/set core_period 1111$/set core_period 100/' constraints/mpe_top.sdc > "$work/fast_clock.sdc"
if cmp -s constraints/mpe_top.sdc "$work/fast_clock.sdc"; then
    echo "FAIL: could not shorten the core period"
    exit 1
fi

run() {
    case=$1
    shift
    echo "flat timing test: $case"
    make --no-print-directory -f tools/checks.mk check-flat-timing CHECKS_BUILD="$work/$case" \
        CHECK_FLAT_MODES=func CHECK_FLAT_CORNERS=ss "$@" > "$work/$case.log" 2>&1
}

status=0
expect() {
    case=$1
    pattern=$2
    if [ "$result" -eq 0 ]; then
        echo "FAIL: the flat timing check passes $case"
        status=1
    elif ! grep -q "$pattern" "$work/$case.log"; then
        tail -5 "$work/$case.log"
        echo "FAIL: the flat timing check failed $case without saying: $pattern"
        status=1
    else
        grep -m 1 "$pattern" "$work/$case.log"
    fi
}

run no_parasitics CHECK_PARTITION_SPEF_DIR="$work/none" CHECK_TOP_SPEF_DIR="$work/none"
result=$?
expect no_parasitics "is an estimate without parasitics"
grep -q "NO PARASITICS for either level" "$work/no_parasitics.log" || { echo "FAIL: the estimate is not stated"; status=1; }

run bad_parasitics CHECK_PARTITION_SPEF_DIR="$work/spef_bad" CHECK_TOP_SPEF_DIR="$work/spef_bad"
result=$?
expect bad_parasitics "0 passed, 1 failed"

run partial_parasitics CHECK_PARTITION_SPEF_DIR="$work/spef_partial" CHECK_TOP_SPEF_DIR="$work/spef_partial"
result=$?
expect partial_parasitics "loaded drivers without parasitics"

run fast_clock CHECK_TOP_SDC="$work/fast_clock.sdc"
result=$?
expect fast_clock "FAIL: setup WNS"

[ $status -eq 0 ] && echo "PASS: the flat timing check fails each bad input"
exit $status
