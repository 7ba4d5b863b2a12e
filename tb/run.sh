#!/usr/bin/env bash
# Top testbench runs

# Run under bash when started as "sh tb/run.sh", because the script uses arrays
if [ -z "${BASH_VERSION:-}" ]; then
    exec bash "$0" "$@"
fi

set -u
cd "$(dirname "$0")/.."

out=${OUT:-build/tb}
jobs=${JOBS:-2}
period=$(python3 -c 'import json; print(json.load(open("designs/mpe_top.json"))["clocks"][0]["period_ns"])')
mkdir -p "$out/logs"

# collect design, macro model and bench sources
mapfile -t sources < <(python3 - <<'EOF'
import glob, json, tomllib
design = json.load(open("designs/mpe_top.json"))
config = tomllib.load(open("signoff/mpe_top.toml", "rb"))
files = []
for pattern in design["files"]:
    files += sorted(glob.glob(pattern))
for macro in config.get("macro", []):
    files += macro.get("model", [])
# the clock gate cell is a kit cell, which the RTL instantiates
files.append("tests/partition/icg_model.v")
files += design["bench"]["files"]
for directory in design["inc"] + design["bench"]["inc"]:
    print("-I" + directory)
print("\n".join(files))
EOF
)
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("designs/mpe_top.json"))["bench"]["plusargs"]))')

# select runs by a pattern on the command line
if [ $# -gt 0 ]; then
    mapfile -t runs < <(printf '%s\n' "${runs[@]}" | grep -E -- "$1")
fi

echo "building the testbench into $out/obj"
if [ -n "${NO_BUILD:-}" ] && [ -x "$out/obj/Vmpe_tb" ]; then
    echo "reusing the last build"
elif ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$jobs" \
        --top-module mpe_tb -Mdir "$out/obj" "${sources[@]}" > "$out/logs/build.log" 2>&1; then
    tail -20 "$out/logs/build.log"
    echo "build failed, see $out/logs/build.log"
    exit 1
fi

passed=0
failed=0
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
    log="$out/logs/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 120 "$out/obj/Vmpe_tb" $plusargs "+period_ns=$period" > "$log" 2>&1
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    # the simulator's own closing lines begin with "- "
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        verdict=PASS
        passed=$((passed + 1))
    else
        verdict=FAIL
        failed=$((failed + 1))
    fi
    printf '%-32s %s  %5.1f s  %s\n' "$name" "$verdict" "$seconds" "$log"
    grep '^FIGURE' "$log" | sed 's/^/    /'
    if [ "$verdict" = FAIL ]; then
        grep -m 5 -E 'ERROR|BENCH FAIL|%Error' "$log" | sed 's/^/    /'
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
