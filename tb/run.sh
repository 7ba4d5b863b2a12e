#!/usr/bin/env bash
# Top testbench runs

# Run under bash when started as "sh tb/run.sh", because the script uses arrays
if [ -z "${BASH_VERSION:-}" ]; then
    exec bash "$0" "$@"
fi

set -u
cd "$(dirname "$0")/.."

# DESIGN=designs/mpe_top_rev1.json runs the bench on metal revision 1, with
# the sign-off configuration of the same name for its macro models, or the
# one that CONFIG names
design=${DESIGN:-designs/mpe_top.json}
config=${CONFIG:-signoff/$(basename "$design" .json).toml}
out=${OUT:-build/tb}
jobs=${JOBS:-2}
for file in "$design" "$config"; do
    if [ ! -f "$file" ]; then
        echo "missing $file"
        exit 1
    fi
done
export design config
period=$(python3 -c 'import json, os; print(json.load(open(os.environ["design"]))["clocks"][0]["period_ns"])')
mkdir -p "$out/logs"

# collect design, macro model and bench sources
if ! python3 - > "$out/sources.txt" <<'EOF'
import glob, json, os, sys, tomllib
design = json.load(open(os.environ["design"]))
config = tomllib.load(open(os.environ["config"], "rb"))
files = []
for pattern in design["files"]:
    found = sorted(glob.glob(pattern))
    if not found:
        sys.exit("no file matches " + pattern)
    files += found
for macro in config.get("macro", []):
    files += macro.get("model", [])
# the clock gate cell is a kit cell, which the RTL instantiates
files.append("tests/partition/icg_model.v")
files += design["bench"]["files"]
for directory in design["inc"] + design["bench"]["inc"]:
    print("-I" + directory)
print("\n".join(files))
EOF
then
    echo "cannot collect the sources of $design"
    exit 1
fi
mapfile -t sources < "$out/sources.txt"
mapfile -t runs < <(python3 -c 'import json, os; print("\n".join(json.load(open(os.environ["design"]))["bench"]["plusargs"]))')

# select runs by a pattern on the command line, or give one run's plusargs
# (for example "+test=ctrl_busy +revision=1")
if [ $# -gt 0 ]; then
    case "$1" in
        +*) runs=("$1") ;;
        *) mapfile -t runs < <(printf '%s\n' "${runs[@]}" | grep -E -- "$1") ;;
    esac
fi
if [ ${#runs[@]} -eq 0 ] || [ -z "${runs[0]}" ]; then
    echo "no run selected from $design"
    exit 1
fi

echo "building the testbench for $design into $out/obj"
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
