#!/bin/sh
# Design tools on the machine

status=0
for tool in gatesyn laypnr poppy eqcheck openroad verilator yosys klayout signoff; do
    if command -v "$tool" >/dev/null 2>&1; then
        echo "found $tool"
    else
        echo "missing $tool"
        status=1
    fi
done
test -d /opt/orfs/flow/platforms/asap7 || { echo "missing the asap7 platform of the flow"; status=1; }
exit $status
