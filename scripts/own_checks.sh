#!/usr/bin/env bash
# Runs the project's own checks on the finished block and prints a PASS or FAIL line each.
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
    local name=$1 pattern=$2
    shift 2
    echo "=== $name"
    "$@" > "$out/$name.log" 2>&1
    local status=$?
    grep -E "FAIL|spread|skew|insertion|chain|utilization" "$out/$name.log" | head -40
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
check clock_report "clock_report: PASS" env DB="$results/6_final.odb" SPEF_SS="$spef_ss" SPEF_FF="$spef_ff" \
    openroad -no_init -exit scripts/clock_report.tcl
check lane_report "lane_report: PASS" env DB="$results/6_final.odb" SPEF_SS="$spef_ss" SPEF_FF="$spef_ff" \
    openroad -no_init -exit scripts/lane_report.tcl
check floorplan "^PASS" env DB="$results/6_final.odb" STAGE=routed openroad -no_init -exit scripts/check_floorplan.tcl
check four_state "four_state: PASS" scripts/four_state.sh
check scan_shift "scan_shift: PASS" env OUT="$out/scan" scripts/scan_shift.sh "$results/6_final.odb"

[ -n "$spef_ss" ] && [ -n "$spef_ff" ] || failed=$((failed + 1))
echo "own checks: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
