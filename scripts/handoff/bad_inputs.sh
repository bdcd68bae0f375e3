#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

input=${HANDOFF_INPUT:?}
views=${HANDOFF_DIR:?}
design=bev_compositor
out=$views/bad_inputs
failed=0
mkdir -p "$out"

# Besides its FAIL line and exit status, a check must name the faulty item
verdict() {
    local check=$1 status=$2
    shift 2
    local seen=1
    grep -Eq "^check_[a-z_]+: FAIL$" "$out/$check.log" || seen=0
    for mark in "$@"; do
        grep -Eq -- "$mark" "$out/$check.log" || seen=0
    done
    if [ "$status" -ne 0 ] && [ $seen = 1 ]; then
        echo "handoff bad inputs: $check fails as it should"
    else
        echo "handoff bad inputs: FAIL $check passed a bad input"
        failed=1
    fi
}

for view in $design.lef $design.pins.csv ${design}_func_ff_n40C_1v95.lib ${design}_ss_100C_1v60.spef; do
    [ -f "$views/$view" ] || { echo "handoff bad inputs: FAIL no $views/$view, run make handoff first"; exit 1; }
done

# ABSTRACT
# out_valid moved 60 um north on the east edge
awk '/^  PIN out_valid$/ { pin = 1 }
     pin && /^ +RECT / { $3 += 60; $5 += 60; pin = 0 }
     { print }' "$views/$design.lef" > "$out/moved_pin.lef"
status=0
DB=$input/6_final.odb LEF=$out/moved_pin.lef openroad -no_init -no_splash -exit scripts/handoff/check_lef.tcl \
    > "$out/lef.log" 2>&1 || status=$?
verdict lef $status '^check_lef: FAIL out_valid has shape'

# A whole met5 strap as a VDD pin shape, which would let the chip connect inside the block
awk '/^  PIN VDD$/ { pin = 1 }
     pin && /^ +RECT / { print "        RECT 0.000 " $3 " 2350.000 " $5 " ;"; pin = 0 }
     { print }' "$views/$design.lef" > "$out/strap_pin.lef"
status=0
DB=$input/6_final.odb LEF=$out/strap_pin.lef openroad -no_init -no_splash -exit scripts/handoff/check_lef.tcl \
    > "$out/lef_supply.log" 2>&1 || status=$?
verdict lef_supply $status '^check_lef: FAIL supply VDD has a shape from x 0.0 to 2350.0 um'

# PIN ORDER
# out_valid and out_ready trade places
awk -F, 'BEGIN { OFS = "," }
     $1 == "out_valid" { $1 = "out_ready"; $2 = "input"; print; next }
     $1 == "out_ready" { $1 = "out_valid"; $2 = "output"; print; next }
     { print }' "$views/$design.pins.csv" > "$out/swapped.pins.csv"
status=0
tclsh scripts/handoff/check_pin_order.tcl "$out/swapped.pins.csv" "$views/$design.lef" > "$out/pin_order.log" 2>&1 || status=$?
verdict pin_order $status '^check_pin_order: FAIL out_valid is at' '^check_pin_order: FAIL out_ready is at'

# TIMING VIEW
# The fast view in place of the slow one, the mistake that a session with both corners makes
reference=$views/check/block_func_ss_100C_1v60.txt
scripts/handoff/model_sdc.sh flow/constraints/$design.func.sdc "$out/$design.func.model.sdc"
if [ ! -f "$reference" ]; then
    ROLE=block DB=$input/6_final.odb CORNER=ss_100C_1v60 SDC=$out/$design.func.model.sdc \
        SPEF=$views/${design}_ss_100C_1v60.spef REFERENCE=$out/block_func_ss_100C_1v60.txt \
        openroad -no_init -no_splash -exit scripts/handoff/check_timing_model.tcl > "$out/block.log" 2>&1
    reference=$out/block_func_ss_100C_1v60.txt
fi
status=0
ROLE=view LIBERTY=$views/${design}_func_ff_n40C_1v95.lib CORNER=ss_100C_1v60 SDC=$out/$design.func.model.sdc \
    REFERENCE=$reference sta -no_init -no_splash -exit scripts/handoff/check_timing_model.tcl > "$out/timing_view.log" 2>&1 || status=$?
verdict timing_view $status '^out_valid +max .* FAIL '

exit $failed
