#!/bin/sh
set -eu

cd "$(dirname "$0")/.."
out=${OUT:-build/four_state}
kit=$PDK_ROOT/sky130A/libs.ref
cells=$kit/sky130_fd_sc_hd/verilog
mkdir -p "$out"

fail() {
    echo "four_state: FAIL $*"
    exit 1
}

for tool in yosys iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

# SRAM MODEL
# Icarus rejects the kit's SRAM model as it stands, because its display lines use the memory
# before it is declared. A run-time copy declares it first and turns the read messages off.
sram=$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
awk '/^reg \[DATA_WIDTH-1:0\] +mem \[0:RAM_DEPTH-1\];/ { next }
     { print }
     /^  output \[DATA_WIDTH-1:0\] dout1;/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }' "$sram" |
    sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' > "$out/sram.v"
[ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$out/sram.v")" = 1 ] || fail "the SRAM model no longer has the expected memory declaration"
grep -q 'parameter VERBOSE = 0 ;' "$out/sram.v" || fail "the SRAM model no longer has the expected VERBOSE parameter"

# DESIGN
# A netlist is simulated as given, with a unit delay on every cell so that registers behind
# clock buffers sample the old value. The RTL is first written out by Yosys, since Icarus cannot
# elaborate every SystemVerilog form in it, and runs with zero-delay cells.
if [ $# -ge 1 ]; then
    [ -f "$1" ] || fail "no netlist $1"
    design=$1
    delay='#1'
else
    files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') ||
        fail "cannot read the RTL file list from design.json"
    yosys -q -l "$out/yosys.log" -p "
        read_liberty -lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
        read_liberty -lib $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
        read_slang $files --top bev_compositor
        hierarchy -top bev_compositor
        proc
        write_verilog -noattr $out/rtl.v" > /dev/null 2>&1 || fail "Yosys could not read the RTL, see $out/yosys.log"
    design=$out/rtl.v
    delay=''
fi

iverilog -g2012 -DFUNCTIONAL "-DUNIT_DELAY=$delay" -s four_state_tb -o "$out/four_state.vvp" \
    tests/four_state_tb.v "$design" "$out/sram.v" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    > "$out/compile.log" 2>&1 || fail "Icarus could not build the bench, see $out/compile.log"

# SIMULATION

status=0
timeout 60 vvp -n "$out/four_state.vvp" > "$out/four_state.log" 2>&1 || status=$?
[ $status = 0 ] || fail "the simulation stopped with status $status, see $out/four_state.log"
grep '^four_state:' "$out/four_state.log" | head -20
verdict=$(grep '^four_state: \(PASS\|FAIL\)' "$out/four_state.log" | tail -1)
[ "$verdict" = "four_state: PASS" ] || fail "see $out/four_state.log"
