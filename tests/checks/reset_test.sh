#!/bin/sh
# Reset check against RTL with an unreset port flop

cd "$(dirname "$0")/../.." || exit 1
work=build/checks/tests/reset
rm -rf "$work"
mkdir -p "$work/rtl"

# Drop the reset of the drain's head_last flop, which drives res_last
cp rtl/* "$work/rtl/"
sed -i "/if (!reset_n) begin/,/end else/{/head_last <= 1'b0;/d}" "$work/rtl/mpe_drain.v"
if cmp -s rtl/mpe_drain.v "$work/rtl/mpe_drain.v"; then
    echo "FAIL: could not remove the reset of head_last"
    exit 1
fi

status=0
echo "reset test: the RTL as it is"
if ! make --no-print-directory -f tools/checks.mk check-reset CHECKS_BUILD="$work/good" CHECK_RESET_SEEDS=1 > "$work/good.log" 2>&1; then
    tail -5 "$work/good.log"
    echo "FAIL: the reset check fails the RTL as it is"
    status=1
fi

echo "reset test: head_last without reset"
if make --no-print-directory -f tools/checks.mk check-reset CHECKS_BUILD="$work/fault" CHECK_RESET_RTL="$work/rtl" CHECK_RESET_SEEDS= > "$work/fault.log" 2>&1; then
    echo "FAIL: the reset check passes an unreset res_last"
    status=1
elif ! grep -q "FAIL .*res_last is x" "$work/fault.log"; then
    tail -5 "$work/fault.log"
    echo "FAIL: the reset check failed, but not on res_last"
    status=1
else
    grep -m 1 "FAIL .*res_last" "$work/fault.log"
fi

[ $status -eq 0 ] && echo "PASS: the reset check passes the RTL and fails an unreset port flop"
exit $status
