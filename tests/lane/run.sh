#!/bin/sh
# Lane unit test
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build="$root/build/lane/sim"
threads=${LANE_THREADS:-2}

if [ "$#" -eq 0 ]; then
  set -- "$root/tests/cases/lane_fp16.txt" "$root/tests/cases/lane_int8.txt"
fi
for file in "$@"; do
  if [ ! -r "$file" ]; then
    echo "lane test: cannot read $file" >&2
    exit 1
  fi
done
cases=$(printf '%s,' "$@")
cases=${cases%,}

echo "lane test: building in $build"
mkdir -p "$build"
verilator --binary --timing -j "$threads" --x-assign unique --x-initial unique \
  -Wno-fatal -Wno-WIDTHTRUNC -Wno-UNUSEDSIGNAL \
  -I"$root/rtl" --top-module tb_lane -Mdir "$build" -o tb_lane \
  "$root/tests/lane/tb_lane.sv" "$root"/rtl/mpe_lane*.v "$root/rtl/mpe_clock_gate.v" \
  "$root/tests/lane/icg_model.v" \
  > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

echo "lane test: running $#" "case file(s)"
"$build/tb_lane" +verilator+rand+reset+2 +cases="$cases" | tee "$build/run.log"
grep -q '^[0-9]* passed, 0 failed$' "$build/run.log"
