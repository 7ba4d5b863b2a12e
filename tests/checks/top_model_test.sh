#!/bin/sh
# Top model comparison against a missing, shifted, optimistic and unknown arc

cd "$(dirname "$0")/../.." || exit 1
work=build/checks/tests/top_model
model=${TOP_MODEL_TEST_LIB:-build/mpe_top/views/mpe_top_func_ss.lib}
rm -rf "$work"
mkdir -p "$work/good" "$work/no_arc" "$work/shifted" "$work/unknown" "$work/short_hold" "$work/late_earliest"

# Start from the top's func model at SS and the routed layouts behind the flat run
if [ ! -f "$model" ]; then
    echo "FAIL: the top model test needs the top's func model at SS ($model, make top-views), the routed DEFs of both levels and their SS parasitics"
    exit 1
fi
cp "$model" "$work/good/mpe_top_func_ss.lib"

# Edit the first timing group of a type on one pin: drop it, shift its
# delay or constraint tables by some ps, or change its type
edit() {
    python3 - "$model" "$2" "$3" "$4" "$1" <<'PYTHON'
import re, sys
source, pin, timing_type, action, target = sys.argv[1:]
text = open(source).read()
start = text.index('pin("%s")' % pin)
group = text.index("timing_type : %s;" % timing_type, start)
opening = text.rindex("timing() {", start, group)
depth = 0
for end in range(text.index("{", opening), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
end += 1
body = text[opening:end]
if action == "remove":
    body = ""
elif action.startswith("shift:"):
    amount = float(action.split(":")[1])
    shift = lambda values: re.sub(r"-?\d+(\.\d+)?", lambda number: "%.2f" % (float(number.group(0)) + amount), values.group(2))
    body = re.sub(r"((?:cell_rise|cell_fall|rise_constraint|fall_constraint)\(\w*\)\s*\{\s*values\()(.*?)(\);)",
                  lambda table: table.group(1) + shift(table) + table.group(3), body, flags=re.S)
else:
    body = body.replace("timing_type : %s;" % timing_type, "timing_type : %s;" % action)
open(target, "w").write(text[:opening] + body + text[end:])
PYTHON
}
edit "$work/no_arc/mpe_top_func_ss.lib" op_valid setup_rising remove || exit 1
edit "$work/shifted/mpe_top_func_ss.lib" res_ready setup_rising shift:100 || exit 1
edit "$work/unknown/mpe_top_func_ss.lib" op_valid hold_rising recovery_rising || exit 1
edit "$work/short_hold/mpe_top_func_ss.lib" "scan_in[28]" hold_rising shift:-5 || exit 1
edit "$work/late_earliest/mpe_top_func_ss.lib" res_valid rising_edge shift:5 || exit 1
for case in no_arc shifted unknown short_hold late_earliest; do
    if cmp -s "$model" "$work/$case/mpe_top_func_ss.lib"; then
        echo "FAIL: could not edit the model for $case"
        exit 1
    fi
done

run() {
    case=$1
    echo "top model test: $case"
    make --no-print-directory -f tools/checks.mk check-top-model CHECK_MODEL_VIEWS=func_ss \
        CHECK_TOP_MODEL_DIR="$work/$case" CHECK_TOP_MODEL_OUT="$work/$case" > "$work/$case.log" 2>&1
}

status=0
expect_fail() {
    case=$1
    pattern=$2
    if run "$case"; then
        echo "FAIL: the top model comparison passes $case"
        status=1
    elif ! grep -q "$pattern" "$work/$case.log"; then
        tail -5 "$work/$case.log"
        echo "FAIL: the top model comparison failed $case without saying: $pattern"
        status=1
    else
        grep -m 1 "$pattern" "$work/$case.log"
    fi
}

# Check that the model as written passes
if ! run good; then
    tail -5 "$work/good.log"
    echo "FAIL: the top model comparison fails the model as written"
    exit 1
fi
grep "smallest margin" "$work/good.log"

expect_fail no_arc "op_valid has a setup path flat"
expect_fail unknown "unparsed arc, op_valid: timing_type recovery_rising"

# A hold 5 ps short at one input, and an earliest clock-to-output 5 ps late at
# one output (its first rising_edge group, which holds the early times)
expect_fail short_hold "scan_in\[28\] is optimistic by"
expect_fail late_earliest "res_valid is optimistic by"

# Check that an arc shifted 100 ps up raises its port's margin by 100 ps
if ! run shifted; then
    tail -5 "$work/shifted.log"
    echo "FAIL: the top model comparison fails a model with a shifted arc"
    status=1
else
    good=$(sed -n 's/^res_ setup res_ready //p' "$work/good/func_ss.differences")
    shifted=$(sed -n 's/^res_ setup res_ready //p' "$work/shifted/func_ss.differences")
    if [ -z "$good" ] || [ -z "$shifted" ] || \
        ! awk -v good="$good" -v shifted="$shifted" 'BEGIN { exit !(shifted - good > 99 && shifted - good < 101) }'; then
        echo "FAIL: the res_ready setup margin went from '$good' to '$shifted' ps, not 100 ps more"
        status=1
    else
        echo "res_ready setup margin: $good ps as written, $shifted ps shifted"
    fi
fi

# Check that missing figures fail the comparison
echo "top model test: missing figures"
if COMPARE_VIEW=compare COMPARE_MODEL_FIGURES="$work/good/func_ss.model" COMPARE_FLAT_FIGURES="$work/none.figures" \
    COMPARE_RESULT="$work/missing.differences" tclsh scripts/compare_top_model.tcl > "$work/missing.log" 2>&1; then
    echo "FAIL: the top model comparison passes without flat figures"
    status=1
else
    grep -m 1 "FAIL" "$work/missing.log"
fi

[ $status -eq 0 ] && echo "PASS: the top model comparison fails each bad input"
exit $status
