#!/bin/sh
# Reset check of the routed netlists against a top whose core reset input is cut

cd "$(dirname "$0")/../.." || exit 1
work=build/checks/tests/reset_netlist
netlists=${RESET_NETLIST_TEST_DIR:-build/checks/netlist}
cells=${RESET_NETLIST_TEST_CELLS:-build/checks/cells/asap7_cells.v}
rm -rf "$work"

# Start from the netlists that the check itself reads (make check-reset-netlist)
for file in "$netlists/mpe_partition.v" "$netlists/mpe_top.v" "$cells"; do
    if [ ! -s "$file" ]; then
        echo "FAIL: the netlist reset test needs $file, which make check-reset-netlist writes from the routed layouts"
        exit 1
    fi
done
for case in good fault; do
    mkdir -p "$work/$case/netlist" "$work/$case/cells"
    cp "$netlists/mpe_partition.v" "$netlists/mpe_top.v" "$work/$case/netlist/"
    cp "$cells" "$work/$case/cells/"
done

# Cut the core reset input from every cell pin it reaches: the logic behind it
# then never sees a reset
sed -i "s/(core_rst_n)/(1'bx)/g" "$work/fault/netlist/mpe_top.v"
if cmp -s "$netlists/mpe_top.v" "$work/fault/netlist/mpe_top.v"; then
    echo "FAIL: could not cut core_rst_n in the top netlist"
    exit 1
fi

status=0
echo "reset netlist test: the netlists as they are"
if ! make --no-print-directory -f tools/checks.mk check-reset-netlist CHECKS_BUILD="$work/good" CHECK_RESET_SEEDS= \
        -o "$work/good/netlist/mpe_partition.v" -o "$work/good/netlist/mpe_top.v" -o "$work/good/cells/asap7_cells.v" > "$work/good.log" 2>&1; then
    tail -5 "$work/good.log"
    echo "FAIL: the netlist reset check fails the netlists as they are"
    status=1
fi

echo "reset netlist test: core_rst_n cut at the top"
if make --no-print-directory -f tools/checks.mk check-reset-netlist CHECKS_BUILD="$work/fault" CHECK_RESET_SEEDS= \
        -o "$work/fault/netlist/mpe_partition.v" -o "$work/fault/netlist/mpe_top.v" -o "$work/fault/cells/asap7_cells.v" > "$work/fault.log" 2>&1; then
    echo "FAIL: the netlist reset check passes a top without its core reset"
    status=1
elif ! grep -q "FAIL .* is x" "$work/fault.log"; then
    tail -5 "$work/fault.log"
    echo "FAIL: the netlist reset check failed, but not on an unknown port"
    status=1
else
    grep -m 1 "FAIL .* is x" "$work/fault.log"
fi

[ $status -eq 0 ] && echo "PASS: the netlist reset check passes the netlists and fails a top without its core reset"
exit $status
