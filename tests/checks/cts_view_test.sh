#!/bin/sh
# Partition view for the clock tree against bad records and views

cd "$(dirname "$0")/../.." || exit 1
work=build/checks/cts_view/test
rm -rf "$work"
mkdir -p "$work"

# Write a small view with the clock pin's two clock tree path arcs
arc() {
    cat <<EOF
      timing() {
        timing_sense : positive_unate;
        timing_type : $1_clock_tree_path;
        cell_rise(template_8) {
 values("$2");
        }
        cell_fall(template_8) {
 values("$3");
        }
      }
EOF
}
{
    echo 'library (mpe_partition_ss) {'
    echo '  cell ("mpe_partition") {'
    echo '    pin("core_clk") {'
    echo '      direction : input;'
    echo '      clock : true;'
    arc min "176.67,177.98,179.14" "181.59,183.06,184.48"
    arc max "212.55,213.86,214.95" "214.48,215.94,217.35"
    echo '    }'
    echo '    pin("core_rst_n") {'
    echo '      direction : input;'
    echo '    }'
    echo '  }'
    echo '}'
} > "$work/view.lib"
grep -v "max_clock_tree_path" "$work/view.lib" > "$work/no_max_arc.lib"
sed 's/core_clk/clk/' "$work/view.lib" > "$work/no_clock_pin.lib"
echo "core_clk 185.08 2091" > "$work/good.latency"
echo "core_clk 185.08" > "$work/short.latency"
echo "core_clk -5.0 2091" > "$work/negative.latency"
echo "core_clk ideal" > "$work/ideal.latency"

status=0
run() {
    echo "cts view test: $1"
    python3 scripts/partition_cts_view.py "$2" "$3" "$work/$1.lib" > "$work/$1.log" 2>&1
}
expect_fail() {
    if run "$@"; then
        echo "FAIL: the view script passes $1"
        status=1
    else
        cat "$work/$1.log"
    fi
}

# Check that good inputs pass and move both arcs to the mean
if ! run good "$work/view.lib" "$work/good.latency"; then
    cat "$work/good.log"
    echo "FAIL: the view script fails a good view"
    status=1
elif [ "$(grep -c 'values("185.08,186.39,187.48")' "$work/good.lib")" -ne 2 ]; then
    echo "FAIL: the view script did not move both rise tables to the mean"
    status=1
fi
if ! run ideal "$work/view.lib" "$work/ideal.latency" || ! cmp -s "$work/view.lib" "$work/ideal.lib"; then
    echo "FAIL: the view script does not copy the view of an ideal clock unchanged"
    status=1
fi

expect_fail short_record "$work/view.lib" "$work/short.latency"
expect_fail negative_mean "$work/view.lib" "$work/negative.latency"
expect_fail missing_record "$work/view.lib" "$work/none.latency"
expect_fail no_max_arc "$work/no_max_arc.lib" "$work/good.latency"
expect_fail no_clock_pin "$work/no_clock_pin.lib" "$work/good.latency"

[ $status -eq 0 ] && echo "PASS: the view script fails each bad input"
exit $status
