#!/bin/sh
# Build and run the partition bench
set -e

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/partition_rtl/bench
mkdir -p "$build"

echo "Building the partition bench in $build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --build-jobs 2 --threads 1 \
  -I"$root/rtl" --top tb_partition -Mdir "$build" \
  "$root"/rtl/mpe_*.v "$root"/macros/*.v \
  "$root/tests/partition/icg_model.v" "$root/tests/partition/tb_partition.sv" \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "build failed"; exit 1; }

echo "Running the partition bench"
"$build/Vtb_partition" | tee "$build/run.log"

grep -qx "BENCH PASS" "$build/run.log"
