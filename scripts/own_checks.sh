#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

results=${RESULTS:-build/flow/results/sky130hd/bev_compositor/base}
parasitics=${PARASITICS:-build/signoff/bev_compositor/parasitics}
out=${OUT:-build/own}
mkdir -p "$out"

passed=0
failed=0

# Each check's log must end in its own PASS line; anything else, a crash included, is a miss.
check() {
    local name=$1 design=$2 pattern=$3
    shift 3
    echo "=== $name on $design"
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    grep -E "FAIL|spread|skew|insertion|chain|utilization|four_state:" "$out/$name.log" | head -40
    if [ $status -eq 0 ] && grep -q "$pattern" "$out/$name.log"; then
        echo "PASS $name"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $status, log $out/$name.log)"
        failed=$((failed + 1))
    fi
}

# SPEF FROM THE SIGN-OFF RUN
spef() {
    local corner=$1
    ls "$parasitics"/*"$corner"*.spef 2> /dev/null | head -1
}
spef_ss=$(spef ss)
spef_ff=$(spef ff)
[ -n "$spef_ss" ] && [ -n "$spef_ff" ] || echo "FAIL parasitics: no extracted SPEF in $parasitics"

# CHECKS
# Every check runs on the final database that sign-off judged, or on the netlist written from it.
final=$results/6_final.odb
check clock_report "$final" "clock_report: PASS" env DB="$final" SPEF_SS="$spef_ss" SPEF_FF="$spef_ff" \
    openroad -no_init -exit scripts/clock_report.tcl
check lane_report "$final" "lane_report: PASS" env DB="$final" SPEF_SS="$spef_ss" SPEF_FF="$spef_ff" \
    openroad -no_init -exit scripts/lane_report.tcl
check floorplan "$final" "^PASS" env DB="$final" STAGE=routed openroad -no_init -exit scripts/check_floorplan.tcl
check four_state "the netlist of $final" "four_state: PASS" env OUT="$out/four_state" scripts/four_state.sh "$final"
check scan_shift "the netlist of $final" "scan_shift: PASS" env OUT="$out/scan" scripts/scan_shift.sh "$final"

[ -n "$spef_ss" ] && [ -n "$spef_ff" ] || failed=$((failed + 1))
echo "own checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
