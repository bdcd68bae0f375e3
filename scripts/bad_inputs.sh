#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/bad_inputs
good_db=${DB:-build/flow/results/sky130hd/bev_compositor/base/4_cts.odb}
failed=0
mkdir -p "$out"

# Besides its FAIL line and exit status, a check must name the edited object in its report,
# because the good database can already miss a limit of its own.
verdict() {
    local check=$1 status=$2 fail_line=$3
    shift 3
    local seen=1
    grep -Eq -- "$fail_line" "$out/$check/check.log" || seen=0
    for mark in "$@"; do
        grep -Eq -- "$mark" "$out/$check/check.log" || seen=0
    done
    if [ "$status" -ne 0 ] && [ $seen = 1 ]; then
        echo "bad_inputs: $check fails as it should"
    else
        echo "bad_inputs: FAIL $check passed a bad input"
        failed=1
    fi
}

not_made() {
    echo "bad_inputs: FAIL $1 has no bad input, see $out/$1"
    failed=1
}

# Tcl edits from stdin
edit_db() {
    local check=$1
    mkdir -p "$out/$check"
    rm -f "$out/$check/bad.odb"
    cat > "$out/$check/edit.tcl"
    [ -f "$out/4_cts.odb" ] || return 1
    GOOD_DB=$out/4_cts.odb BAD_DB=$out/$check/bad.odb \
        openroad -no_init -no_splash -exit "$out/$check/edit.tcl" > "$out/$check/edit.log" 2>&1 &&
        [ -s "$out/$check/bad.odb" ]
}

# GOOD DATABASE
# Every edit starts from one copy, because the flow rewrites the database when CTS reruns.
rm -f "$out/4_cts.odb"
[ -f "$good_db" ] && cp "$good_db" "$out/4_cts.odb"

# CLOCK REPORT
# SRAM clk1 onto the core_clk port net
if edit_db clock_report << 'EOF'
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set pin [[$block findInst u_lane0.u_window.u_ram_a.u_macro] findITerm clk1]
set root [[$block findBTerm core_clk] getNet]
$pin disconnect
$pin connect $root
write_db $::env(BAD_DB)
EOF
then
    status=0
    env -u CORNER -u SPEF_SS -u SPEF_FF DB="$out/clock_report/bad.odb" \
        openroad -no_init -exit scripts/clock_report.tcl > "$out/clock_report/check.log" 2>&1 || status=$?
    verdict clock_report $status '^clock_report: FAIL$' \
        'earliest +[0-9.]+ u_lane0\.u_window\.u_ram_a\.u_macro/clk1$'
else
    not_made clock_report
fi

# LANE REPORT
# Capture flop clocked from the PCLK mux output
if edit_db lane_report << 'EOF'
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set pin [[$block findInst {u_lane0.u_capture.capture_data\[0\]$_DFF_P_}] findITerm CLK]
set root [[[$block findInst u_lane0.u_pclk_mux.u_cell] findITerm X] getNet]
$pin disconnect
$pin connect $root
write_db $::env(BAD_DB)
EOF
then
    status=0
    env -u CORNER -u SPEF_SS -u SPEF_FF DB="$out/lane_report/bad.odb" \
        openroad -no_init -exit scripts/lane_report.tcl > "$out/lane_report/check.log" 2>&1 || status=$?
    verdict lane_report $status '^lane_report: FAIL$' \
        '^lane 0 .* FAIL$' 'max at u_lane0\.u_capture\.capture_data\[0\]\$_DFF_P_/D'
else
    not_made lane_report
fi

# FLOORPLAN
# Capture flop into the keep-out
if edit_db check_floorplan << 'EOF'
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set side [expr { [[$block getDieArea] yMax] / 5 }]
[$block findInst {u_lane0.u_capture.capture_hsync$_DFF_PN0_}] setLocation [expr { $side / 2 }] [expr { $side / 2 }]
write_db $::env(BAD_DB)
EOF
then
    status=0
    env PLACED_DB="$out/check_floorplan/bad.odb" \
        openroad -no_init -exit scripts/check_floorplan.tcl > "$out/check_floorplan/check.log" 2>&1 || status=$?
    verdict check_floorplan $status '^FAIL: [0-9]+ check\(s\) failed$' \
        '^FAIL: instance u_lane0\.u_capture\.capture_hsync\$_DFF_PN0_ lies in the keep-out$'
else
    not_made check_floorplan
fi

# FOUR-STATE
mkdir -p "$out/four_state"
rm -f "$out/four_state/bad.v"

# RTL netlist as the check writes it
kit=$PDK_ROOT/sky130A/libs.ref
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
if yosys -q -l "$out/four_state/yosys.log" -p "
        read_liberty -lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
        read_liberty -lib $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
        read_slang $files --top bev_compositor
        hierarchy -top bev_compositor
        proc
        write_verilog -noattr $out/four_state/rtl.v" > /dev/null 2>&1 &&

    # The asynchronous reset is taken off irq_status, which leaves irq unknown once its enable
    # is written. Removing it from irq or out_valid would not do, because the clocks run during
    # reset and their first edge loads those registers from defined inputs.
    awk '
        /^  always @\(posedge .* , negedge .*\)$/ { header = $0; next }
        header != "" && index($0, ") \\u_global_regs.irq_status  <= ") > 0 {
            sub(/ , negedge .*\)$/, " )", header)
            print header
            getline
            sub(/else /, "")
            print
            edits++
            header = ""
            next
        }
        header != "" { print header; header = "" }
        { print }
        END { exit edits != 1 }' "$out/four_state/rtl.v" > "$out/four_state/bad.v"
then
    status=0
    OUT=$out/four_state/run scripts/four_state.sh "$out/four_state/bad.v" > "$out/four_state/check.log" 2>&1 || status=$?
    verdict four_state $status '^four_state: FAIL' 'irq, cam_fsync is [01xz]*x[01xz]{4}$'
else
    not_made four_state
fi

# SCAN SHIFT
# Chain 0 head SCD disconnected
if edit_db scan_shift << 'EOF'
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[0]}] getNet]
set head ""
while { $head == "" && $net != "" && $net != "NULL" } {
  set next ""
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [[$iterm getMTerm] getName] == "SCD" } {
      set head $iterm
    } elseif { [regexp {__buf_[0-9]+$} [[[$iterm getInst] getMaster] getName]] } {
      set next [[[$iterm getInst] findITerm X] getNet]
    }
  }
  set net $next
}
if { $head == "" } {
  error "no SCD pin follows scan_in\[0\] through buffers"
}
puts "disconnected [[$head getInst] getName]/SCD"
$head disconnect
write_db $::env(BAD_DB)
EOF
then
    status=0
    OUT=$out/scan_shift/run scripts/scan_shift.sh "$out/scan_shift/bad.odb" > "$out/scan_shift/check.log" 2>&1 || status=$?
    verdict scan_shift $status '^scan_shift: FAIL' '^trace: chain 0 stops after 0 flops at scan_in\[0\]:'
else
    not_made scan_shift
fi

exit $failed
