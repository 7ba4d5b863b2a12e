#!/bin/sh
# DRC window report against equal layouts, missing draws, a sample without
# clips and a revision that breaks a rule in one window

cd "$(dirname "$0")/../.." || exit 1
work=build/checks/tests/drc_windows
base=${CHECK_REV1_BASE:-build/mpe_top_eco/final.def}
revised=${CHECK_REV1_DEF:-build/mpe_top_rev1/final.def}
base_gds=${base%.def}.gds
revised_gds=${revised%.def}.gds
deck=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/drc/asap7.lydrc
python=${PYTHON_EXE:-python3}
for file in "$base" "$revised" "$base_gds" "$revised_gds" "$deck"; do
    [ -f "$file" ] || { echo "FAIL: $file is missing, so the DRC window report cannot be shown to work"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work/empty_draw" "$work/good" "$work/broken"

status=0

# Run the report: case name, then its arguments
run() {
    name=$1
    shift
    echo "drc windows test: $name"
    $python scripts/drc_windows.py "$@" > "$work/$name.log" 2>&1
}

expect_fail() {
    if run "$@"; then
        echo "FAIL: the report passed $1"
        status=1
    elif ! grep -q "^FAIL: $pattern" "$work/$1.log"; then
        echo "FAIL: the report failed $1 without the expected reason"
        cat "$work/$1.log"
        status=1
    else
        grep "^FAIL" "$work/$1.log" | head -2
    fi
}

pattern="no window holds new metal"
expect_fail equal --base "$base" --revised "$base"
pattern=".*absent is missing"
expect_fail missing_draw --base "$base" --revised "$revised" --draw "$work/absent"
pattern=".*has no report.json"
expect_fail draw_without_report --base "$base" --revised "$revised" --draw "$work/empty_draw"
pattern=".*holds no window clips"
expect_fail sample_without_clips --base "$base" --revised "$revised" --sample "$work/empty_draw"
pattern="1 windows with new metal were judged by no passing draw\|[0-9]* windows with new metal were judged by no passing draw"
expect_fail no_draw --base "$base" --revised "$revised"

# The stand-in on one window with new metal: the revision as built, then with
# a sliver of M2 under the minimum width added in that window
echo "drc windows test: stand-in"
$python - "$base" "$revised" "$base_gds" "$revised_gds" "$deck" "$work" <<'PYTHON' > "$work/stand_in.log" 2>&1
import sys

sys.path.insert(0, "scripts")
import klayout.db as kdb

import drc_windows

base, revised, base_gds, revised_gds, deck, work = sys.argv[1:]
grid, windows = drc_windows.new_metal(base, revised)
window = min(windows, key=lambda w: len(windows[w]["pieces"]))
edge = drc_windows.window_box(window, grid)
print(f"stand-in test: window {window[0]},{window[1]}")

layout = kdb.Layout()
layout.read(revised_gds)
top = layout.cell("mpe_top")
unit = layout.dbu
x = (edge[0] + edge[2]) / 2
y = (edge[1] + edge[3]) / 2
sliver = kdb.Box(round(x / unit), round(y / unit), round((x + 0.010) / unit), round((y + 0.500) / unit))
top.shapes(layout.layer(20, 0)).insert(sliver)
broken_gds = f"{work}/broken.gds"
layout.write(broken_gds)

kept = drc_windows.stand_in([window], grid, base_gds, revised_gds, deck, "mpe_top", f"{work}/good")
broken = drc_windows.stand_in([window], grid, base_gds, broken_gds, deck, "mpe_top", f"{work}/broken")
print(f"stand-in test: revision as built {'passes' if kept == [window] else 'fails'}, "
      f"with the sliver {'passes' if broken == [window] else 'fails'}")
sys.exit(0 if kept == [window] and broken == [] else 1)
PYTHON
if [ $? -ne 0 ]; then
    cat "$work/stand_in.log"
    echo "FAIL: the stand-in did not pass the revision as built and fail it with a broken rule"
    status=1
else
    grep "^stand-in" "$work/stand_in.log"
fi

[ $status -eq 0 ] && echo "PASS: the DRC window report fails equal layouts, missing or unfinished draws, a sample without clips, and a broken rule in the stand-in"
exit $status
