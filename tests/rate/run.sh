#!/usr/bin/env bash
# Runs the rate bench at the shortest line of each configuration, with the RTL's result FIFO
# depth and with one entry less. The first must take exactly 2 cycles a pixel, the second more.
set -u
cd "$(dirname "$0")/../.."
out=${OUT:-build/rate}
mkdir -p "$out"
command -v verilator > /dev/null || { echo "rate: FAIL verilator is not installed"; exit 1; }

depth_line=$(grep -E '^ *localparam int RESULT_DEPTH = ' rtl/homography.sv)
[ -n "$depth_line" ] || { echo "rate: FAIL no RESULT_DEPTH line in rtl/homography.sv"; exit 1; }

# pipes, span exponent, shortest line
configs="4 1 8
2 2 16
1 3 24"

run() {
  local pipes=$1 length=$2 depth=$3 name=$4
  local dir=$out/$name
  mkdir -p "$dir"
  sed "s/^ *localparam int RESULT_DEPTH = .*/  localparam int RESULT_DEPTH = $depth;/" rtl/homography.sv > "$dir/homography.sv"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -GPIPES=$pipes -GLENGTH=$length \
    --top-module rate_tb -Mdir "$dir/obj" tests/rate/gate_model.v tests/rate/rate_tb.sv \
    rtl/clock_gate.sv rtl/reciprocal.sv "$dir/homography.sv" > "$dir/build.log" 2>&1 || return 1
  "$dir/obj/Vrate_tb" > "$dir/run.log" 2>&1 || return 1
}

failed=0
while read -r pipes span length; do
  depth=$(echo "$depth_line" | sed -E "s/.*\(SPAN_LOG2 == 1\) \? ([0-9]+) : \(SPAN_LOG2 == 2\) \? ([0-9]+) : ([0-9]+);.*/\\$span/")
  [[ $depth =~ ^[0-9]+$ ]] || { echo "rate: FAIL cannot read the depth for span exponent $span"; exit 1; }
  for trial in "$depth held" "$((depth - 1)) short"; do
    set -- $trial
    name=pipes${pipes}_depth$1
    if ! run "$pipes" "$length" "$1" "$name"; then
      echo "rate: FAIL $name did not build or run, see $out/$name"
      failed=1
      continue
    fi
    while read -r line; do
      set -- $line
      # rate: pipes P length L unit U pixels N cycles C for G pixel gaps
      cycles=${11}
      gaps=${13}
      expected=$([ "$2" = "$length" ] && echo ok)
      if [ "$trial" = "$depth held" ]; then
        verdict=$([ "$cycles" -eq $((2 * gaps)) ] && echo pass || echo FAIL)
      else
        verdict=$([ "$cycles" -gt $((2 * gaps)) ] && echo pass || echo FAIL)
      fi
      echo "rate: $verdict pipes $pipes length $length depth ${trial% *} unit $7: $cycles cycles for $gaps gaps (${trial#* })"
      [ "$verdict" = pass ] || failed=1
    done < <(grep '^rate: pipes' "$out/$name/run.log")
    grep -q '^rate: pipes' "$out/$name/run.log" || { echo "rate: FAIL no result in $out/$name/run.log"; failed=1; }
  done
done <<< "$configs"

[ $failed -eq 0 ] && echo "rate: PASS" || { echo "rate: FAIL"; exit 1; }
