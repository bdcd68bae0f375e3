#!/usr/bin/env bash
# Runs the rate bench at the shortest line of each configuration, with the RTL's result FIFO
# depth and with one entry less, the units started 5 cycles apart. Every unit must take exactly
# 2 cycles a pixel at the first, and at least one unit more at the second.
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
    -GSTAGGER=5 --top-module rate_tb -Mdir "$dir/obj" tests/rate/gate_model.v tests/rate/rate_tb.sv \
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
    slow=0
    while read -r line; do
      set -- $line
      # rate: pipes P length L unit U pixels N cycles C for G pixel gaps
      unit=$7 cycles=${11} gaps=${13}
      [ "$cycles" -gt $((2 * gaps)) ] && slow=$((slow + 1))
      echo "rate: pipes $pipes length $length depth ${trial% *} unit $unit: $cycles cycles for $gaps pixel gaps"
    done < <(grep '^rate: pipes' "$out/$name/run.log")
    units=$(grep -c '^rate: pipes' "$out/$name/run.log")
    if [ "$units" -ne $((4 / pipes)) ]; then
      echo "rate: FAIL $units results in $out/$name/run.log, expected $((4 / pipes))"
      failed=1
    elif [ "${trial#* }" = held ] && [ $slow -ne 0 ]; then
      echo "rate: FAIL depth ${trial% *} at $pipes pipelines: $slow units over 2 cycles a pixel"
      failed=1
    elif [ "${trial#* }" = short ] && [ $slow -eq 0 ]; then
      echo "rate: FAIL depth ${trial% *} at $pipes pipelines holds the rate too, so the bench cannot tell the depths apart"
      failed=1
    fi
  done
done <<< "$configs"

[ $failed -eq 0 ] && echo "rate: PASS" || { echo "rate: FAIL"; exit 1; }
