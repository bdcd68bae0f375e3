#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

input=${HANDOFF_INPUT:?}
views=${HANDOFF_DIR:?}
jobs=${HANDOFF_JOBS:-4}
modes=${HANDOFF_MODES:-func shift}
corners=${HANDOFF_CORNERS:-ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80}
design=bev_compositor
out=$views/check
mkdir -p "$out"

passed=0
failed=0

# A check passes only on its own PASS line and a zero exit, a crash included
verdict() {
    local name=$1 status=$2 log=$3
    grep -E "FAIL" "$log" | head -20
    if [ "$status" -eq 0 ] && grep -q "^check_[a-z_]*: PASS$" "$log"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $status, log $log)"
        failed=$((failed + 1))
    fi
}

# ABSTRACT AND PIN ORDER
status=0
DB=$input/6_final.odb LEF=$views/$design.lef openroad -no_init -no_splash -exit scripts/handoff/check_lef.tcl \
    > "$out/lef.log" 2>&1 || status=$?
verdict lef "$status" "$out/lef.log"

status=0
tclsh scripts/handoff/check_pin_order.tcl "$views/$design.pins.csv" "$views/$design.lef" > "$out/pin_order.log" 2>&1 || status=$?
verdict pin_order "$status" "$out/pin_order.log"

# ROUTED BLOCK TIMING
# One session for each mode and corner, as many at once as the hand-off runs
for mode in $modes; do
    scripts/handoff/model_sdc.sh flow/constraints/$design.$mode.sdc "$out/$design.$mode.model.sdc" || failed=$((failed + 1))
    for corner in $corners; do
        while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
            wait -n
        done
        ROLE=block DB=$input/6_final.odb CORNER=$corner SDC=$out/$design.$mode.model.sdc \
            SPEF=$views/${design}_$corner.spef REFERENCE=$out/block_${mode}_$corner.txt \
            openroad -no_init -no_splash -exit scripts/handoff/check_timing_model.tcl > "$out/block_${mode}_$corner.log" 2>&1 &
    done
done
wait

# TIMING VIEWS
for mode in $modes; do
    for corner in $corners; do
        name=${mode}_$corner
        status=0
        ROLE=view LIBERTY=$views/${design}_$name.lib CORNER=$corner SDC=$out/$design.$mode.model.sdc \
            REFERENCE=$out/block_$name.txt sta -no_init -no_splash -exit scripts/handoff/check_timing_model.tcl \
            > "$out/view_$name.log" 2>&1 || status=$?
        grep -E "^(port|cam_|out_|apb_)" "$out/view_$name.log"
        verdict "timing_view $name" "$status" "$out/view_$name.log"
    done
done

echo "handoff checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
