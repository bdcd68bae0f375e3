#!/usr/bin/env bash
# Builds the round-robin bench (tests/turn/turn_tb.sv) on the RTL of design.json with Verilator
# and runs it at seeds 1 and 2. Each run must end with BENCH PASS. The sign-off command runs the
# same bench in its coverage and mutants checks, as an extra bench; this script is the own test
# that the planted fault of the arbiter must fail.
set -u
cd "$(dirname "$0")/../.."
out=${OUT:-build/turn}
mkdir -p "$out"

fail() {
  echo "turn: FAIL $*"
  exit 1
}

command -v verilator > /dev/null || fail "verilator is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
[ -f "$sram" ] || fail "no SRAM model $sram"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
  fail "cannot read the RTL file list from design.json"

# The kit's SRAM model prints every access unless VERBOSE is 0.
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$sram" > "$out/sram.v"
grep -q 'parameter VERBOSE = 0 ;' "$out/sram.v" || fail "the SRAM model no longer has the expected VERBOSE parameter"

rm -rf "$out/obj"
verilator --binary -j 4 --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module bev_compositor_turn_tb -Mdir "$out/obj" \
  -o turn_tb "$out/sram.v" tests/turn/cell_models.v $files tests/turn/turn_tb.sv > "$out/build.log" 2>&1 ||
  fail "the bench did not build, see $out/build.log"

failed=0
for seed in 1 2; do
  log=$out/seed$seed.log
  timeout 300 "$out/obj/turn_tb" +seed=$seed +verilator+seed+$seed > "$log" 2>&1
  status=$?
  grep -E '^(NOTE .*round robin:|MISS )' "$log" | head -6 | sed "s/^/turn: seed $seed: /"
  if [ $status -ne 0 ] || [ "$(grep -v '^- ' "$log" | grep -v '^$' | grep -c '^BENCH PASS$')" -ne 1 ] ||
     grep -q '^BENCH FAIL' "$log"; then
    echo "turn: FAIL seed $seed, exit $status, see $log"
    failed=1
  fi
done

[ $failed -eq 0 ] && echo "turn: PASS" || { echo "turn: FAIL"; exit 1; }
