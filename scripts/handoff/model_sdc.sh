#!/usr/bin/env bash
# Usage: model_sdc.sh MODE_SDC OUTPUT_SDC
set -eu

# The timing views are written without set_driving_cell, because write_timing_model counts the
# driving cell's delay into every arc from an input and the chip adds its own driver on top.
count=$(grep -c '^set_driving_cell ' "$1" || true)
if [ "$count" -ne 1 ]; then
    echo "model_sdc: FAIL $1 has $count set_driving_cell lines, expected 1" >&2
    exit 1
fi
mkdir -p "$(dirname "$2")"
sed '/^set_driving_cell /d' "$1" > "$2"
