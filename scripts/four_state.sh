#!/bin/sh
set -eu

input=${1:-}
if [ -n "$input" ]; then
    input=$(realpath "$input")
fi
cd "$(dirname "$0")/.."
out=${OUT:-build/four_state}
kit=$PDK_ROOT/sky130A/libs.ref
cells=$kit/sky130_fd_sc_hd/verilog
mkdir -p "$out"

fail() {
    echo "four_state: FAIL $*"
    exit 1
}

for tool in iverilog vvp timeout; do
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
# Without an argument the RTL is written out by Yosys first, since Icarus cannot elaborate
# every SystemVerilog form in it. A database is simulated as the netlist that OpenROAD writes
# from it, less the physical-only cells. A netlist gets a unit delay on every flop and latch,
# so that registers behind the zero-delay clock buffers and gates sample the old value.
rm -f "$out/four_state.vvp" "$out/four_state.log"
case "$input" in
    "")
        rm -f "$out/rtl.v"
        command -v yosys > /dev/null || fail "yosys is not installed"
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
        limit=60
        ;;
    *.odb)
        [ -f "$input" ] || fail "no database $input"
        command -v openroad > /dev/null || fail "openroad is not installed"
        rm -f "$out/netlist.v"
        cat > "$out/netlist.tcl" << 'EOF'
read_db $::env(FOUR_STATE_DB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] ni {POWER GROUND} } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FOUR_STATE_NETLIST)
EOF
        status=0
        FOUR_STATE_DB=$input FOUR_STATE_NETLIST=$out/netlist.v \
            timeout 600 openroad -no_init -no_splash -threads 1 -exit "$out/netlist.tcl" > "$out/netlist.log" 2>&1 || status=$?
        [ $status = 0 ] && [ -s "$out/netlist.v" ] || fail "OpenROAD wrote no netlist from $input (status $status), see $out/netlist.log"
        design=$out/netlist.v
        delay='#1'
        limit=120
        ;;
    *.v)
        [ -f "$input" ] || fail "no netlist $input"
        design=$input
        delay='#1'
        limit=120
        ;;
    *)
        fail "$input is neither a database (.odb) nor a netlist (.v)"
        ;;
esac
echo "four_state: design ${input:-RTL of design.json}"

status=0
timeout 1200 iverilog -g2012 -DFUNCTIONAL "-DUNIT_DELAY=$delay" -s four_state_tb -o "$out/four_state.vvp" \
    tests/four_state_tb.v "$design" "$out/sram.v" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    > "$out/compile.log" 2>&1 || status=$?
[ $status = 0 ] || fail "Icarus could not build the bench (status $status), see $out/compile.log"

# SIMULATION
status=0
timeout $limit vvp -n "$out/four_state.vvp" > "$out/four_state.log" 2>&1 || status=$?
[ $status != 124 ] || fail "the simulation reached its time-out of $limit s, see $out/four_state.log"
[ $status = 0 ] || fail "the simulation stopped with status $status, see $out/four_state.log"
grep '^four_state:' "$out/four_state.log" | head -20
verdict=$(grep '^four_state: \(PASS\|FAIL\)' "$out/four_state.log" | tail -1)
[ "$verdict" = "four_state: PASS" ] || fail "see $out/four_state.log"
