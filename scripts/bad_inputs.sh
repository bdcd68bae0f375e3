#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

out=build/bad_inputs
results=build/flow/results/sky130hd/bev_compositor/base
good_db=${DB:-$results/4_cts.odb}
placed_db=${PLACED_DB:-$results/3_3_place_gp.odb}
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

# Tcl edits from stdin, on the clock-tree database unless a second argument names another copy
edit_db() {
    local check=$1 source=$out/${2:-4_cts.odb}
    mkdir -p "$out/$check"
    rm -f "$out/$check/bad.odb"
    cat > "$out/$check/edit.tcl"
    [ -f "$source" ] || return 1
    GOOD_DB=$source BAD_DB=$out/$check/bad.odb \
        openroad -no_init -no_splash -exit "$out/$check/edit.tcl" > "$out/$check/edit.log" 2>&1 &&
        [ -s "$out/$check/bad.odb" ]
}

# GOOD DATABASES
# Every edit starts from a copy, because the flow rewrites a database when its stage reruns.
# The floorplan check is made on the globally placed database, which is the one CI checks.
rm -f "$out/4_cts.odb" "$out/3_3_place_gp.odb"
[ -f "$good_db" ] && cp "$good_db" "$out/4_cts.odb"
[ -f "$placed_db" ] && cp "$placed_db" "$out/3_3_place_gp.odb"

floorplan_check() {
    local check=$1
    status=0
    env DB="$out/$check/bad.odb" STAGE=placed \
        openroad -no_init -exit scripts/check_floorplan.tcl > "$out/$check/check.log" 2>&1 || status=$?
}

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
if edit_db check_floorplan 3_3_place_gp.odb << 'EOF'
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set side [expr { [[$block getDieArea] yMax] / 5 }]
[$block findInst {u_lane0.u_capture.capture_hsync$_DFF_PN0_}] setLocation [expr { $side / 2 }] [expr { $side / 2 }]
write_db $::env(BAD_DB)
EOF
then
    floorplan_check check_floorplan
    verdict check_floorplan $status '^FAIL: [0-9]+ check\(s\) failed$' \
        '^FAIL: instance u_lane0\.u_capture\.capture_hsync\$_DFF_PN0_ lies in the keep-out$'
else
    not_made check_floorplan
fi

# 0.5 mm2 of buf_16 in the east column, six points of the core less the keep-out
if edit_db utilization_high 3_3_place_gp.odb << 'EOF'
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set count [expr { int(ceil(0.5e6 * $dbu * $dbu / ([$master getWidth] * double([$master getHeight])))) }]
lassign [list [expr { 1800 * $dbu }] [expr { 1900 * $dbu }]] x y
for { set index 0 } { $index < $count } { incr index } {
  set inst [odb::dbInst_create $block $master "bad_inputs_fill_$index"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
puts "added $count [$master getName]"
write_db $::env(BAD_DB)
EOF
then
    floorplan_check utilization_high
    verdict utilization_high $status '^FAIL: [0-9]+ check\(s\) failed$' \
        '^FAIL: utilization is [0-9.]+%, outside [0-9.]+ to [0-9.]+% for the placed block$'
else
    not_made utilization_high
fi

# 0.3 mm2 of logic gates removed (no flop, latch, clock gate, buffer or tap), 3.6 points
if edit_db utilization_low 3_3_place_gp.odb << 'EOF'
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set removed 0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [regexp {__(tapvpwrvgnd|s?e?df|dlx|s?dlclkp|conb|buf|clkbuf|inv|clkinv|dly|clkdly)} [$master getName]] } {
    continue
  }
  set removed [expr { $removed + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu }]
  odb::dbInst_destroy $inst
  incr count
  if { $removed >= 0.3e6 } {
    break
  }
}
puts "removed $count cells, [format %.0f $removed] um2"
if { $removed < 0.3e6 } {
  error "only [format %.0f $removed] um2 of logic gates found"
}
write_db $::env(BAD_DB)
EOF
then
    floorplan_check utilization_low
    verdict utilization_low $status '^FAIL: [0-9]+ check\(s\) failed$' \
        '^FAIL: utilization is [0-9.]+%, outside [0-9.]+ to [0-9.]+% for the placed block$'
else
    not_made utilization_low
fi

# Scan input of chain 2's hundredth flop moved onto chain 5, behind its fiftieth flop
if edit_db scan_chains 3_3_place_gp.odb << 'EOF'
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
proc chain_flops { chain count } {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while { [llength $flops] < $count } {
    set next ""
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[$iterm getMTerm] getName] == "SCD" } {
        set next [$iterm getInst]
      }
    }
    if { $next == "" } {
      error "chain $chain has no SCD pin on [$net getName]"
    }
    lappend flops $next
    set net [[$next findITerm Q] getNet]
  }
  return $flops
}
set moved [lindex [chain_flops 2 100] end]
set host [lindex [chain_flops 5 50] end]
set pin [$moved findITerm SCD]
$pin disconnect
$pin connect [[$host findITerm Q] getNet]
puts "[$moved getName]/SCD now behind [$host getName]"
write_db $::env(BAD_DB)
EOF
then
    floorplan_check scan_chains
    verdict scan_chains $status '^FAIL: [0-9]+ check\(s\) failed$' \
        '^FAIL: chain 2 stops at .* after 99 flops, not at scan_out\[2\]$' \
        '^FAIL: chain 5 forks at .* after 50 flops, not at scan_out\[5\]$'
else
    not_made scan_chains
fi

# FOUR-STATE
# The reset is taken off every irq_status flop of the clock-tree netlist, which leaves irq
# unknown once its enable is written. Removing it from irq or out_valid would not do, because
# the clocks run during reset and their first edge loads those registers from defined inputs.
if edit_db four_state << 'EOF'
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set plain [[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_1]
set count 0
foreach inst [$block getInsts] {
  if { ![string match {u_global_regs.irq_status*} [$inst getName]] || ![regexp {__sdfrtp_} [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getMTerm] getName] != "RESET_B" } {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  lassign [$inst getLocation] x y
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $plain $name]
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  incr count
}
puts "$count irq_status flops without reset"
if { $count == 0 } {
  error "no irq_status reset flop found"
}
write_db $::env(BAD_DB)
EOF
then
    status=0
    OUT=$out/four_state/run scripts/four_state.sh "$out/four_state/bad.odb" > "$out/four_state/check.log" 2>&1 || status=$?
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
