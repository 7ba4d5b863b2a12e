#!/bin/sh
# Kit update against a missing banned cell, a missing layer and unreadable lines

cd "$(dirname "$0")/../.." || exit 1
kit=${KIT_UPDATE_TEST_KIT:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
work=$(mktemp -d "${TMPDIR:-/tmp}/kit_update_test.XXXXXX") || exit 1
trap 'rm -rf "$work"' EXIT
for file in setRC.tcl rcx_patterns.rules lib; do
    [ -e "$kit/$file" ] || { echo "FAIL: $kit/$file is missing"; exit 1; }
done

# Copy the kit as links, with the files named here copied for editing
copy_kit() {
    mkdir -p "$work/$1/lib"
    for file in "$kit"/lib/*/*; do
        mkdir -p "$work/$1/lib/$(basename "$(dirname "$file")")"
        ln -s "$file" "$work/$1/lib/$(basename "$(dirname "$file")")/$(basename "$file")"
    done
    ln -s "$kit/setRC.tcl" "$work/$1/setRC.tcl"
    ln -s "$kit/rcx_patterns.rules" "$work/$1/rcx_patterns.rules"
}

# Replace a linked file by an edited copy, and fail if the edit changed nothing
edit() {
    target=$1
    shift
    original=$(readlink "$target")
    rm "$target"
    case $original in
        *.gz) gzip -dc "$original" > "$work/original.text" ;;
        *) cp "$original" "$work/original.text" ;;
    esac
    sed "$@" "$work/original.text" > "$work/edited.text"
    if cmp -s "$work/original.text" "$work/edited.text"; then
        echo "FAIL: the edit of $target changed nothing"
        exit 1
    fi
    case $original in
        *.gz) gzip -c "$work/edited.text" > "$target" ;;
        *) cp "$work/edited.text" "$target" ;;
    esac
    rm "$work/original.text" "$work/edited.text"
}

status=0
run() {
    echo "kit update test: $1"
    python3 scripts/kit_update.py --kit "$work/$1" --out "$work/$1.out" > "$work/$1.log" 2>&1
}

expect_failure() {
    if run "$1"; then
        echo "FAIL: the kit update passes $2"
        status=1
    elif ! grep -q "$3" "$work/$1.log"; then
        cat "$work/$1.log"
        echo "FAIL: the kit update fails $1 without naming $3"
        status=1
    elif [ -e "$work/$1.out" ]; then
        echo "FAIL: the kit update wrote outputs for $1"
        status=1
    else
        grep ERROR "$work/$1.log"
    fi
}

# Good kit: the installed files as they are
copy_kit good
if run good && [ "$(wc -l < "$work/good.out/banned_cells.txt")" -eq 23 ]; then
    echo "kit update test: good kit gives 23 banned cells"
else
    cat "$work/good.log"
    echo "FAIL: the kit update fails the installed kit or bans other than 23 cells"
    status=1
fi

# One banned flavour renamed in the fast SLVT Liberty
copy_kit missing_cell
edit "$work/missing_cell/lib/NLDM/$(cd "$kit/lib/NLDM" && ls asap7sc7p5t_SIMPLE_SLVT_FF_*)" \
    's/XNOR2x1_ASAP7_75t_SL/XNOR2x1_ASAP7_75t_SLX/g'
expect_failure missing_cell "a Liberty without XNOR2x1 in SLVT" "XNOR2x1_ASAP7_75t_SL (FF)"

# The SLVT inverter INVxp33 gone from the typical Liberty
copy_kit missing_inverter
edit "$work/missing_inverter/lib/NLDM/$(cd "$kit/lib/NLDM" && ls asap7sc7p5t_INVBUF_SLVT_TT_*)" \
    's/INVxp33_ASAP7_75t_SL/INVxq33_ASAP7_75t_SL/g'
expect_failure missing_inverter "a Liberty without INVxp33 in SLVT" "INVxp33_ASAP7_75t_SL (TT)"

# Metal 5 renumbered out of the rules
copy_kit missing_layer
edit "$work/missing_layer/rcx_patterns.rules" 's/^Metal 5 /Metal 50 /'
expect_failure missing_layer "rules without Metal 5" "Metal 5"

# A capacitance row of Metal 2 that is not a number
copy_kit bad_row
edit "$work/bad_row/rcx_patterns.rules" '/^Metal 2 OVER 1$/,/^END DIST/s/^0\.036 \([^ ]*\) /0.036 cap\1 /'
expect_failure bad_row "an unreadable row in Metal 2" "cannot read"

# A Metal 3 table one row short of its count
copy_kit short_table
edit "$work/short_table/rcx_patterns.rules" '/^Metal 3 UNDER 4$/,/^END DIST/{/^0\.036 /d}'
expect_failure short_table "a table shorter than its count" "END DIST"

# M3 left out of the layer RC
copy_kit missing_rc
edit "$work/missing_rc/setRC.tcl" '/-layer M3 /d'
expect_failure missing_rc "a layer RC without M3" "M3"

# A line of the layer RC that the script does not know
copy_kit unknown_rc
edit "$work/unknown_rc/setRC.tcl" 's/^set_layer_rc -layer M4 /set_layer_rc -layer M4 -corner max /'
expect_failure unknown_rc "an unknown form of set_layer_rc" "cannot read"

[ $status -eq 0 ] && echo "PASS: the kit update fails each bad kit and passes the installed one"
exit $status
