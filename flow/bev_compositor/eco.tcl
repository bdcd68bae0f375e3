source $::env(SCRIPTS_DIR)/load.tcl
set eco_round $::env(ECO_ROUND)
set eco_input [expr { $eco_round == 1 ? "5_3_fillcell.odb" : "5_4_eco_round[expr { $eco_round - 1 }].odb" }]
load_design $eco_input 5_route.sdc
source $::env(BLOCK_DIR)/route.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PARASITICS
# The flow's estimates missed slew and hold that the extracted block shows, so the repairs
# below work on the kit's extraction rules, the maximum set at the slow corner and the minimum
# set at the fast one.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner set} {slow max fast min} {
  set ::env(ECO_EXTRACT_DB) $::env(RESULTS_DIR)/$eco_input
  set ::env(ECO_EXTRACT_RULES) $rules.$set.calibre
  set ::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/5_4_eco_$corner.spef
  exec openroad -no_init -exit $::env(BLOCK_DIR)/eco_extract.tcl > $::env(LOG_DIR)/5_4_eco${eco_round}_extract_$corner.log 2>@1
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
}
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco_electrical_before.rpt

# CELLS BEFORE THE ECO
# A cell that keeps its master and place keeps its wires.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# ANTENNA FAULTS LEFT BY ROUTING
# Diodes could not hold some long nets into SRAM address pins, whose run-time LEF gives them a
# gate area. A buffer just outside the macro edge at the pin cuts the wire that collects the
# charge, so the pin sees only the short stub from the buffer.
set report $::env(REPORTS_DIR)/eco_antennas_before.log
check_antennas -report_file $report
set faults {}
set channel [open $report]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^\s+Pin:\s+(\S+)} $line -> pin] } {
    set current_pin $pin
  }
  if { [string match *VIOLATED* $line] && [lsearch -exact $faults $current_pin] < 0 } {
    lappend faults $current_pin
  }
}
close $channel
puts "eco: [llength $faults] pins with antenna faults"

set index 0
foreach pin_name $faults {
  set iterm [$block findITerm $pin_name]
  set macro [$iterm getInst]
  if { ![[$macro getMaster] isBlock] } {
    puts "eco: $pin_name is not a macro pin, left to the report"
    continue
  }
  set pin_box [$iterm getBBox]
  set macro_box [$macro getBBox]
  set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
  if { [$pin_box yMax] >= [$macro_box yMax] } {
    set y [expr { [$macro_box yMax] / double($dbu) + 4.0 }]
  } else {
    set y [expr { [$macro_box yMin] / double($dbu) - 8.0 }]
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [get_pins $pin_name] \
    -location [list $x $y] -buffer_name eco_antenna_$index -net_name eco_antenna_net_$index
  incr index
}

# SLEW, CAPACITANCE AND HOLD
# This session has not read the flow's list of cells to avoid, and in run 5 the resizer took
# clkbuf_1 as a wire repeater. One on 0.21 pF of wire cost an SRAM read path 3.2 ns. Clock
# cells are kept out of signal repair.
# The resizer sees no wire on a net that it makes (EST-0027), so in run 6 it put buf_1 on
# 0.09 pF of routed wire (1.67 ns of slew at ss). Its buffers start at buf_4.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__clkinv* */sky130_fd_sc_hd__clkdlybuf*}]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__buf_2}]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -verbose

# SPLIT NETS
# The resizer leaves long routed nets whose slew comes from the wire itself, behind drivers
# that are already large (run 6: 0.8 ns at ss behind buf_16, and up to 0.83 ns on the arms of
# the core tree), and it does not touch clock nets. Each net still over 0.45 ns at ss is split
# in two by the median of its loads along the longer side. A clock driver below clkbuf_16 is
# made clkbuf_16, and a clkbuf_16 gets a twin beside it that drives the far half, so that
# every sink keeps the same number of stages. A signal net gets a buf_8 at the centroid of
# its far half, or halfway along if it has one load.
set_max_transition 0.45 [current_design]
set report $::env(REPORTS_DIR)/eco${eco_round}_slew.rpt
report_check_types -max_slew -violators > $report
set_max_transition 0.5 [current_design]
set split_nets [dict create]
set channel [open $report]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
    set pin [get_pins -quiet [string map {"[" "\\[" "]" "\\]"} $pin_name]]
    if { [llength $pin] != 1 } continue
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
      dict set split_nets [$net getName] $net
    }
  }
}
close $channel
puts "eco: [dict size $split_nets] nets over 0.45 ns of slew"

proc far_half { net } {
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] driver_x driver_y
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend loads [list $iterm $x $y]
    }
  }
  if { [llength $loads] < 2 } {
    return {}
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr { [llength $sorted] / 2 }]
  set low [lrange $sorted 0 [expr { $half - 1 }]]
  set high [lrange $sorted $half end]
  # the half whose median lies farther from the driver
  set driver_position [expr { $axis == 1 ? $driver_x : $driver_y }]
  set low_distance [expr { abs([lindex $low [expr { [llength $low] / 2 }] $axis] - $driver_position) }]
  set high_distance [expr { abs([lindex $high [expr { [llength $high] / 2 }] $axis] - $driver_position) }]
  return [expr { $low_distance > $high_distance ? $low : $high }]
}

set index 0
dict for {name net} $split_nets {
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  set group [far_half $net]
  if { [llength $group] == 0 } {
    # one load: a buf_8 halfway along
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 || [$net getSigType] eq "CLOCK" } continue
    set load [lindex $loads 0]
    lassign [$driver getLocation] driver_x driver_y
    lassign [[$load getInst] getLocation] load_x load_y
    set term [string map {"[" "\\[" "]" "\\]"} [[$load getMTerm] getName]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 \
      -load_pins [get_pins "[[$load getInst] getName]/$term"] \
      -location [list [expr { ($driver_x + $load_x) / 2.0 / $dbu }] [expr { ($driver_y + $load_y) / 2.0 / $dbu }]] \
      -buffer_name eco${eco_round}_split_$index -net_name eco${eco_round}_split_net_$index
    puts "eco: $name, one load, a buf_8 halfway"
    incr index
    continue
  }
  if { [$net getSigType] eq "CLOCK" || [string match *__clkbuf_* $master] } {
    if { $master ne "sky130_fd_sc_hd__clkbuf_16" && [string match *__clkbuf_* $master] } {
      $driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
      puts "eco: $name, $master made clkbuf_16"
      continue
    }
    if { ![string match *__clkbuf_* $master] } {
      puts "eco: $name, clock net behind $master left to the report"
      continue
    }
    set twin [odb::dbInst_create [ord::get_db_block] [$driver getMaster] eco${eco_round}_twin_$index]
    $twin setLocation {*}[$driver getLocation]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    set twin_net [odb::dbNet_create [ord::get_db_block] eco${eco_round}_twin_net_$index]
    $twin_net setSigType CLOCK
    [$twin findITerm X] connect $twin_net
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $twin_net
    }
    puts "eco: $name, [llength $group] loads to a clkbuf_16 twin"
  } else {
    set x 0.0
    set y 0.0
    foreach load $group {
      set x [expr { $x + [lindex $load 1] }]
      set y [expr { $y + [lindex $load 2] }]
    }
    set x [expr { $x / [llength $group] / $dbu }]
    set y [expr { $y / [llength $group] / $dbu }]
    set pins {}
    foreach load $group {
      set iterm [lindex $load 0]
      set term [string map {"[" "\\[" "]" "\\]"} [[$iterm getMTerm] getName]]
      lappend pins [get_pins "[[$iterm getInst] getName]/$term"]
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -load_pins $pins -location [list $x $y] \
      -buffer_name eco${eco_round}_split_$index -net_name eco${eco_round}_split_net_$index
    puts "eco: $name, [llength $group] loads to a buf_8"
  }
  incr index
}

# PLACEMENT
# Cells that the ECO left alone are locked, so that only new and resized cells move.
# Each locked cell gets its own status back afterwards, so the SRAMs stay FIRM (run 5 left
# them PLACED).
set changed {}
set statuses [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name]
       && [dict get $before $name] == [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    dict set statuses $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
puts "eco: [llength $changed] new or changed cells"

# ROUTING
# Every net on a new or changed cell loses its wires and is routed again.
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
set ::env(ECO_OUTPUT) [expr { $eco_round == $::env(ECO_ROUNDS) ? "5_route.odb" : "5_4_eco_round$eco_round.odb" }]

# DETAILED ROUTING
# Detailed routing, antenna rounds and fill run in eco_route.tcl, in a session of its own for
# each attempt. The router can stop on a pin without an access point on a net that the ECO left
# alone (DRT-1231, run 6). A second detailed_route in the session that stopped rerouted the
# whole block (42,982 violations after its first pass, against 2,125 when it stopped), so each
# attempt starts again from the placed database in a new session, with the cells named so far
# freed of their wires. The error names the pin only in the log, so the pin is read from there.
# A round starts with the cells that an earlier round or attempt in this build had to free.
# Run 7 stopped on four reset pins in turn.
set free_file $::env(RESULTS_DIR)/5_4_eco_free_cells.txt
set free_cells {}
if { [file exists $free_file] } {
  set channel [open $free_file]
  set free_cells [read -nonewline $channel]
  close $channel
}
for { set attempt 0 } { 1 } { incr attempt } {
  set ::env(ECO_FREE_CELLS) $free_cells
  set route_log $::env(LOG_DIR)/5_4_eco${eco_round}_route_$attempt.log
  puts "eco: routing attempt $attempt, cells freed: [llength $free_cells]"
  set failed [catch {
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
      $::env(BLOCK_DIR)/eco_route.tcl > $route_log 2>@1
  } message]
  if { !$failed } {
    puts "eco: routed in attempt $attempt ($route_log)"
    break
  }
  set log [open $route_log]
  set pins [regexp -all -inline -- {Pin (\S+) does not have access point} [read $log]]
  close $log
  if { [llength $pins] == 0 } {
    error "eco: routing stopped, see $route_log: $message"
  }
  set pin_name [lindex $pins end]
  set cell [string range $pin_name 0 [expr { [string last / $pin_name] - 1 }]]
  if { $attempt >= 7 || [lsearch -exact $free_cells $cell] >= 0 } {
    error "eco: detailed routing still stops on $pin_name without an access point"
  }
  puts "eco: $pin_name has no access point, its cell's nets are routed again"
  lappend free_cells $cell
  set channel [open $free_file w]
  puts $channel $free_cells
  close $channel
}
