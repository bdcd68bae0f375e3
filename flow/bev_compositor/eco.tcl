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
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco${eco_round}_electrical_before.rpt
source $::env(BLOCK_DIR)/eco_setup.tcl

# CLOCK NETS
# The ECO leaves the clock trees alone. A clock net over a limit is a fault of the tree stage
# and is fixed there (the ECO's twins and repeaters on clock nets took run 9's core insertion
# from 4.6 to 5.9 ns), so its pins are reported and not counted against convergence.
# A clock net with one load is the exception: it gets repeaters like a signal net (below).
# Run 13's routed block had two, each over 0.5 ns at ss after three rounds: the core tree's tap
# net to spine 1 (2,042 um of wire for 1,179 um between its pins, 0.52 ns) and lane 3's PCLK
# from its port repeater to the test clock mux (0.57 ns with 11 antenna diodes).
proc clock_net { net } {
  if { [$net getSigType] eq "CLOCK" } {
    return 1
  }
  # A clock cell is no sign of a clock: synthesis uses clkinv and clkbuf cells as logic, and
  # run 13's rounds left 298 such signal nets alone (_006244_ at 0.55 ns behind a clkinv_8).
  # The timer's clocks on the driver decide.
  set driver [$net getFirstOutput]
  set clocks {}
  if { $driver ne "NULL" } {
    catch { set clocks [get_property [eco_sta_pin $driver] clocks] }
  }
  if { [llength $clocks] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [lsearch -exact {CLK GATE_N clk0 clk1} [[$iterm getMTerm] getName]] >= 0 } {
      return 1
    }
  }
  return 0
}

proc pin_net { pin_name } {
  set block [ord::get_db_block]
  set pin [get_pins -quiet $pin_name]
  if { [llength $pin] != 1 } {
    set pin [get_pins -quiet [string map {"[" "\\[" "]" "\\]"} $pin_name]]
  }
  if { [llength $pin] == 1 } {
    return [[sta::sta_to_db_pin $pin] getNet]
  }
  set bterm [$block findBTerm $pin_name]
  return [expr { $bterm eq "NULL" ? "NULL" : [$bterm getNet] }]
}

# Pins over a limit in a violators report: the count off the clock trees, and the clock pins
proc electrical_misses { report } {
  set count 0
  set clock_pins {}
  set channel [open $report]
  foreach line [split [read $channel] "\n"] {
    if { [regexp {^(\S+)\s+[0-9.e-]+\s+[0-9.e-]+\s+-[0-9.e-]+ \(VIOLATED\)} $line -> pin_name] } {
      set net [pin_net $pin_name]
      if { $net ne "NULL" && [clock_net $net] && [llength [eco_inputs $net]] != 1 } {
        lappend clock_pins $pin_name
      } else {
        incr count
      }
    }
  }
  close $channel
  return [list $count $clock_pins]
}

# CONVERGENCE
# Each round's own repairs can leave a few new misses on nets that it made, which have no
# wires while it works (run 8: 25 pins over 0.5 ns and hold at -0.01 ns after three rounds).
# Rounds go on until one finds the extracted block clean with margin: no pin over 0.43 ns of
# slew or over its capacitance limit, setup at least 0.05 ns and hold at least 0.02 ns at
# both corners. That round writes its input as 5_route.odb and changes nothing, as does a
# round that finds only a setup miss. The last round allowed (ECO_ROUNDS) writes 5_route.odb
# whatever it finds.
set_max_transition 0.43 [current_design]
report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/eco${eco_round}_electrical_limits.rpt
set_max_transition 0.5 [current_design]
lassign [electrical_misses $::env(REPORTS_DIR)/eco${eco_round}_electrical_limits.rpt] electrical clock_pins
# Setup is judged in func, with test_mode and scan_en held at 0 as sign-off's mode holds them.
# The flow SDC leaves both free, and on run 13's routed block it read -1.1 ns on clock gate
# enables in the arbiter and the alpha store that func times at over 0.5 ns.
set setup_slack [sta::worst_slack_cmd max]
eco_func_case 1
set func_setup_slack [sta::worst_slack_cmd max]
eco_func_case 0
set hold_slack [sta::worst_slack_cmd min]
puts [format "eco: round %d reads %d pins over 0.43 ns or their capacitance limit, setup %.3f ns in func (%.3f ns with the flow SDC), hold %.3f ns" \
  $eco_round $electrical [expr { $func_setup_slack * 1e9 }] [expr { $setup_slack * 1e9 }] [expr { $hold_slack * 1e9 }]]
if { [llength $clock_pins] > 0 } {
  puts "eco: [llength $clock_pins] clock tree pins over the limit, left to the tree stage: [lrange $clock_pins 0 9]"
}
if { $electrical == 0 && $func_setup_slack >= 0.05e-9 && $hold_slack >= 0.02e-9 } {
  file copy -force $::env(RESULTS_DIR)/$eco_input $::env(RESULTS_DIR)/5_route.odb
  puts "eco: round $eco_round finds the block clean, $eco_input is the result"
  exit
}
# Setup is repaired only by rebuilding buffer chains (eco_setup.tcl), so with slew,
# capacitance and hold clean and no chain left on a late path another round changes nothing
# (run 11: rounds 4 to 6 changed no cell). The setup miss is then left to sign-off.
set chains {}
if { $func_setup_slack < 0.05e-9 } {
  set chains [eco_find_chains 0.3]
  puts "eco: [llength $chains] buffer chains on paths under 0.3 ns of setup slack in func"
}
if { $electrical == 0 && $hold_slack >= 0.02e-9 && [llength $chains] == 0 } {
  file copy -force $::env(RESULTS_DIR)/$eco_input $::env(RESULTS_DIR)/5_route.odb
  puts [format "eco: round %d leaves setup at %.3f ns in func with no buffer chain to rebuild; %s is the result" \
    $eco_round [expr { $func_setup_slack * 1e9 }] $eco_input]
  exit
}

# CELLS BEFORE THE ECO
# A cell that keeps its master and place keeps its wires.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# LONG BUFFER CHAINS (eco_setup.tcl)
set index 0
set repeaters 0
foreach chain $chains {
  incr repeaters [eco_rebuffer_chain $block $chain eco${eco_round}_chain_$index]
  incr index
}
puts "eco: [llength $chains] buffer chains rebuilt with $repeaters repeaters"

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

# SLEW AND CAPACITANCE
# This session has not read the flow's list of cells to avoid, and in run 5 the resizer took
# clkbuf_1 as a wire repeater. One on 0.21 pF of wire cost an SRAM read path 3.2 ns. Clock
# cells are kept out of signal repair.
# The resizer sees no wire on a net that it makes (EST-0027), so in run 6 it put buf_1 on
# 0.09 pF of routed wire (1.67 ns of slew at ss). Its buffers start at buf_4.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__clkinv* */sky130_fd_sc_hd__clkdlybuf*}]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__buf_2}]
# The resizer places its buffers on the straight line between pins, without the routed wire,
# so on run 8's database buffers that it put in (wire60895, load_slew60799) drove new nets at
# 0.72 and 0.78 ns. Barring buffers from it was tried there and made it worse: it still put
# in load_slew60799, as a dlymetal6s2s_1 delay cell, at 3.3 ns. Its buffering stays, and
# its new buffers are moved onto the routed wire below.
repair_design -slew_margin 14 -cap_margin 10

# SPLIT NETS
# The resizer leaves long routed nets whose slew comes from the wire itself, behind drivers
# that are already large, and it does not touch clock nets. Run 7's sign-off found nets of 440
# to 990 um with one load at 0.5 to 0.85 ns at ss behind buf_8 to buf_16, routed with up to
# 1.4 kohm of resistance, and arms of the core tree of 2.1 mm. Each net still over 0.43 ns at
# ss, or over its capacitance limit, is split:
# - a net with one load gets a chain of repeaters evenly along its routed wire, at least two
#   segments, a signal net a buf_8 each 300 um of wire and a clock net a clkbuf_16 each
#   1,200 um, since clock wires run on met3 and met4 and each clock stage adds latency;
# - a signal net with more loads gets a buf_8 for the half of its loads that lies farther from
#   the driver, split by the median along the longer side, placed on the wire halfway between
#   the driver and that half's centroid (run 7's centroid left the whole wire on the driver
#   when the far half was one load), and the near half a buf_8 of its own in the same way
#   where its loads reach more than 300 um from the driver;
# - a clock net with more loads keeps its stage count: a driver below clkbuf_16 is made
#   clkbuf_16, a clkbuf_16 gets a twin beside it that drives the far half if its own input
#   is under 0.35 ns of slew (in the trial on run 7's database a twin took two input nets to
#   0.78 ns), and any other driver gets a clkbuf_16 for the far half as a signal net does.
# Loads are the net's input pins, clock pins included, without antenna diodes. Run 7's ECO
# counted only signal pins, so on clock nets it moved diodes in place of sinks. The diodes on a
# split net are removed: they loaded the wire (up to 20 on one arm), and the router's antenna
# repair puts back what the shorter wires still need.
# A threshold of 0.40 ns took in 1,030 nets on run 8's routed block, most of them short nets
# behind small drivers, so nets were split from 0.45 ns, where the resizer's margin ended. In
# run 11 sign-off's extraction read two signal nets at 0.521 and 0.525 ns that this extraction
# read under 0.45 ns, up to 17% more; so nets are split from 0.43 ns, and the resizer's margin
# is 14%.
set_max_transition 0.43 [current_design]
set report $::env(REPORTS_DIR)/eco${eco_round}_slew.rpt
report_check_types -max_slew -max_capacitance -violators > $report
set_max_transition 0.5 [current_design]
set split_nets [dict create]
set port_nets [dict create]
set output_nets [dict create]
set channel [open $report]
foreach line [split [read $channel] "\n"] {
  if { [regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name] } {
    # a bus pin of an SRAM is found as written, a pin of a cell whose name holds brackets
    # only with them escaped (run 7 missed the alpha SRAM's din0 nets and a dout net so)
    set pin [get_pins -quiet $pin_name]
    if { [llength $pin] != 1 } {
      set pin [get_pins -quiet [string map {"[" "\\[" "]" "\\]"} $pin_name]]
    }
    if { [llength $pin] != 1 } {
      set bterm [$block findBTerm $pin_name]
      if { $bterm ne "NULL" && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"
           && ![clock_net [$bterm getNet]] } {
        dict set port_nets [[$bterm getNet] getName] $bterm
      } elseif { $bterm ne "NULL" && [$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"
                 && ![clock_net [$bterm getNet]] } {
        dict set output_nets [[$bterm getNet] getName] $bterm
      } else {
        puts "eco: $pin_name over its limit, not found"
      }
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getFirstOutput] ne "NULL"
         && (![clock_net $net] || [llength [eco_inputs $net]] == 1) } {
      dict set split_nets [$net getName] $net
    }
  }
}
close $channel
puts "eco: [dict size $split_nets] nets over 0.43 ns of slew or their capacitance limit"

proc is_diode { inst } {
  return [string match *__diode* [[$inst getMaster] getName]]
}

# input pins of a net, without antenna diodes, each with its position
proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] ne "INPUT" || [is_diode [$iterm getInst]] } continue
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      lassign [[$iterm getInst] getLocation] x y
    }
    lappend loads [list $iterm $x $y]
  }
  return $loads
}

proc sta_pin { iterm } {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    set pin [get_pins -quiet [string map {"[" "\\[" "]" "\\]"} $name]]
  }
  if { [llength $pin] != 1 } {
    error "eco: no pin $name"
  }
  return $pin
}

# REPEATER PLACES
# A repeater goes on the routed wire, not on the straight line between the ends. In run 7 the
# nets that cross a window row run round the SRAM through the A/B gap (about 1.5 mm of met1
# and met2 for 440 um between the ends), and the straight line's midpoint lies inside the
# macro, so the legalizer put the repeater back beside the driver.
# Points every 20 um along the routed wire of a net, in database units, and the wire's length
# in um in ::route_length.
proc route_points { net } {
  set points {}
  set ::route_length 0.0
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return $points
  }
  set step [expr { 20 * [[ord::get_db_tech] getDbUnitsPerMicron] }]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while { 1 } {
    set op [$decoder next]
    if { $op == $::odb::dbWireDecoder_END_DECODE } break
    if { $op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION
         || $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE } {
      set last {}
    } elseif { $op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint] 0 1]
      if { [llength $last] == 2 } {
        lassign $last x0 y0
        lassign $point x1 y1
        set length [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
        set ::route_length [expr { $::route_length + $length / double($step) * 20 }]
        set count [expr { max(1, int($length / $step)) }]
        for { set i 1 } { $i <= $count } { incr i } {
          lappend points [list [expr { $x0 + ($x1 - $x0) * $i / $count }] [expr { $y0 + ($y1 - $y0) * $i / $count }]]
        }
      } else {
        lappend points $point
      }
      set last $point
    }
  }
  return $points
}

# the point of the routed wire whose share of the way from one end to the other, in Manhattan
# distance, is nearest to the fraction given; on a tie the one on the longer way round
proc route_point_at { net from_x from_y to_x to_y fraction } {
  set best {}
  set best_score 1e18
  foreach point [route_points $net] {
    lassign $point x y
    set a [expr { abs($x - $from_x) + abs($y - $from_y) }]
    set b [expr { abs($x - $to_x) + abs($y - $to_y) }]
    if { $a + $b == 0 } continue
    set score [expr { abs(double($a) / ($a + $b) - $fraction) * 1e9 - ($a + $b) }]
    if { $score < $best_score } {
      set best_score $score
      set best $point
    }
  }
  return $best
}

proc far_half { net loads } {
  lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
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

# RESIZER BUFFERS ON THE WIRE
# Each buffer that repair_design put in goes onto the routed wire of the net that feeds it,
# halfway between that net's driver and the centroid of the buffer's loads. Its input net is
# the old routed net, whose wire still runs to those loads. The antenna buffers at the SRAM
# edges stay where they are. In a trial round on run 8's database, with the near-half repeater,
# this left 3 pins over 0.5 ns at ss, all on one net, against 5 without it.
set relocated 0
foreach inst [$block getInsts] {
  if { [dict exists $before [$inst getName]] || [string match eco_antenna_* [$inst getName]]
       || [string match eco*_chain_* [$inst getName]]
       || ![string match *__buf_* [[$inst getMaster] getName]] } continue
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  if { $input_net eq "NULL" || $output_net eq "NULL" || [$input_net getWire] eq "NULL" } continue
  set source [$input_net getFirstOutput]
  if { $source eq "NULL" } continue
  lassign [[$source getInst] getLocation] sx sy
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$output_net getITerms] {
    if { [$iterm getInst] eq $inst } continue
    lassign [[$iterm getInst] getLocation] lx ly
    set x [expr { $x + $lx }]
    set y [expr { $y + $ly }]
    incr count
  }
  if { $count == 0 } continue
  set point [route_point_at $input_net $sx $sy [expr { $x / $count }] [expr { $y / $count }] 0.5]
  if { [llength $point] != 2 } continue
  lassign [$inst getLocation] old_x old_y
  $inst setLocation [expr { int([lindex $point 0]) }] [expr { int([lindex $point 1]) }]
  puts [format "eco: %s moved from (%.0f, %.0f) to the wire at (%.0f, %.0f)" [$inst getName] \
    [expr { $old_x / double($dbu) }] [expr { $old_y / double($dbu) }] \
    [expr { [lindex $point 0] / double($dbu) }] [expr { [lindex $point 1] / double($dbu) }]]
  incr relocated
}
puts "eco: $relocated resizer buffers moved onto the routed wire"

set index 0
set diodes_removed $::eco_chain_diodes
dict for {name net} $split_nets {
  set driver [[$net getFirstOutput] getInst]
  set master [[$driver getMaster] getName]
  set clock [clock_net $net]
  set repeater [expr { $clock ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__buf_8" }]
  set loads [net_loads $net]
  if { [llength $loads] == 0 } continue
  if { [llength $loads] > 1 && $clock && $master ne "sky130_fd_sc_hd__clkbuf_16"
       && [string match *__clkbuf_* $master] } {
    $driver swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    puts "eco: $name, $master made clkbuf_16"
    continue
  }
  # a twin loads the driver's input net, so it is taken only where that net has room
  set input_slew 0.0
  if { [$driver findITerm A] ne "NULL" } {
    catch { set input_slew [get_property [sta_pin [$driver findITerm A]] slew_max] }
  }
  if { [llength $loads] > 1 && $clock && $master eq "sky130_fd_sc_hd__clkbuf_16" && $input_slew < 0.35 } {
    # a twin beside the driver takes the far half, so that every sink keeps its stage count
    set group [far_half $net $loads]
    set twin [odb::dbInst_create $block [$driver getMaster] eco${eco_round}_twin_$index]
    $twin setLocation {*}[$driver getLocation]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    set twin_net [odb::dbNet_create $block eco${eco_round}_twin_net_$index]
    $twin_net setSigType CLOCK
    [$twin findITerm X] connect $twin_net
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $twin_net
    }
    puts "eco: $name, [llength $group] of [llength $loads] loads to a clkbuf_16 twin"
    incr index
    continue
  }
  foreach iterm [$net getITerms] {
    if { [is_diode [$iterm getInst]] } {
      odb::dbInst_destroy [$iterm getInst]
      incr diodes_removed
    }
  }
  lassign [$driver getLocation] driver_x driver_y
  if { [$driver isBlock] } {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  }
  if { [llength $loads] == 1 } {
    lassign [lindex $loads 0] load load_x load_y
    route_points $net
    set length [expr { max($::route_length, (abs($load_x - $driver_x) + abs($load_y - $driver_y)) / double($dbu)) }]
    set segments [expr { max(2, int(ceil($length / ($clock ? 1200.0 : 300.0)))) }]
    set places {}
    for { set k 1 } { $k < $segments } { incr k } {
      set point [route_point_at $net $driver_x $driver_y $load_x $load_y [expr { $k / double($segments) }]]
      if { [llength $point] != 2 } {
        set point [list [expr { $driver_x + ($load_x - $driver_x) * $k / double($segments) }] \
                        [expr { $driver_y + ($load_y - $driver_y) * $k / double($segments) }]]
      }
      lappend places $point
    }
    set pin [sta_pin $load]
    # from the load back to the driver, each repeater driving the one after it
    for { set k [expr { $segments - 1 }] } { $k >= 1 } { incr k -1 } {
      lassign [lindex $places [expr { $k - 1 }]] x y
      set x [expr { $x / double($dbu) }]
      set y [expr { $y / double($dbu) }]
      insert_buffer -buffer_cell $repeater -load_pins $pin -location [list $x $y] \
        -buffer_name eco${eco_round}_split_${index}_$k -net_name eco${eco_round}_split_net_${index}_$k
      # the new repeater drives the load's net now; its input is the next load
      set repeater_inst [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
      set pin [sta_pin [$repeater_inst findITerm A]]
    }
    puts [format "eco: %s, one load over %.0f um of wire, %d repeaters (%s)" $name $length [expr { $segments - 1 }] $repeater]
  } else {
    set group [far_half $net $loads]
    set x 0.0
    set y 0.0
    foreach load $group {
      set x [expr { $x + [lindex $load 1] }]
      set y [expr { $y + [lindex $load 2] }]
    }
    # halfway along the wire between the driver and the far half's centroid, so that both
    # wires get shorter
    set x [expr { $x / [llength $group] }]
    set y [expr { $y / [llength $group] }]
    set point [route_point_at $net $driver_x $driver_y $x $y 0.5]
    if { [llength $point] != 2 } {
      set point [list [expr { ($x + $driver_x) / 2.0 }] [expr { ($y + $driver_y) / 2.0 }]]
    }
    set x [expr { [lindex $point 0] / double($dbu) }]
    set y [expr { [lindex $point 1] / double($dbu) }]
    set pins [lmap load $group { sta_pin [lindex $load 0] }]
    insert_buffer -buffer_cell $repeater -load_pins $pins -location [list $x $y] \
      -buffer_name eco${eco_round}_split_$index -net_name eco${eco_round}_split_net_$index
    puts "eco: $name, [llength $group] of [llength $loads] loads to a [string range $repeater 17 end]"
    # The near half gets a repeater of its own where its loads lie more than 300 um from the
    # driver: on run 8's database a far-half split left the near load on the long wire
    # (0.77 ns after two more rounds).
    set near {}
    foreach load $loads {
      if { [lsearch -exact [lmap item $group { lindex $item 0 }] [lindex $load 0]] < 0 } {
        lappend near $load
      }
    }
    set reach 0
    set x 0.0
    set y 0.0
    foreach load $near {
      set reach [expr { max($reach, abs([lindex $load 1] - $driver_x) + abs([lindex $load 2] - $driver_y)) }]
      set x [expr { $x + [lindex $load 1] }]
      set y [expr { $y + [lindex $load 2] }]
    }
    if { [llength $near] > 0 && $reach > 300 * $dbu } {
      set x [expr { $x / [llength $near] }]
      set y [expr { $y / [llength $near] }]
      set point [route_point_at $net $driver_x $driver_y $x $y 0.5]
      if { [llength $point] != 2 } {
        set point [list [expr { ($x + $driver_x) / 2.0 }] [expr { ($y + $driver_y) / 2.0 }]]
      }
      insert_buffer -buffer_cell $repeater -load_pins [lmap load $near { sta_pin [lindex $load 0] }] \
        -location [list [expr { [lindex $point 0] / double($dbu) }] [expr { [lindex $point 1] / double($dbu) }]] \
        -buffer_name eco${eco_round}_near_$index -net_name eco${eco_round}_near_net_$index
      puts [format "eco: %s, the other %d loads, up to %.0f um away, to a %s" $name [llength $near] \
        [expr { $reach / double($dbu) }] [string range $repeater 17 end]]
    }
  }
  incr index
}

# An input port's net over the limit (cam_pclk0 in the trial on run 7's database, 0.58 ns with
# 13 diodes) gets a repeater beside its pin that drives all of its loads, and loses its diodes.
dict for {name bterm} $port_nets {
  set net [$bterm getNet]
  set loads [net_loads $net]
  if { [llength $loads] == 0 } continue
  foreach iterm [$net getITerms] {
    if { [is_diode [$iterm getInst]] } {
      odb::dbInst_destroy [$iterm getInst]
      incr diodes_removed
    }
  }
  set repeater [expr { [$net getSigType] eq "CLOCK" ? "sky130_fd_sc_hd__clkbuf_16" : "sky130_fd_sc_hd__buf_8" }]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set x 0.0
  set y 0.0
  foreach load $loads {
    set x [expr { $x + [lindex $load 1] }]
    set y [expr { $y + [lindex $load 2] }]
  }
  set x [expr { $x / [llength $loads] }]
  set y [expr { $y / [llength $loads] }]
  # a fifth of the way from the pin to the loads' centroid, inside the core
  set x [expr { ($pin_x + ($x - $pin_x) * 0.2) / double($dbu) }]
  set y [expr { ($pin_y + ($y - $pin_y) * 0.2) / double($dbu) }]
  insert_buffer -buffer_cell $repeater -load_pins [lmap load $loads { sta_pin [lindex $load 0] }] \
    -location [list $x $y] -buffer_name eco${eco_round}_port_$index -net_name eco${eco_round}_port_net_$index
  puts "eco: port $name, [llength $loads] loads to a [string range $repeater 17 end] by the pin"
  incr index
}
puts "eco: $diodes_removed antenna diodes removed from split nets"

# An output port over the limit (irq in run 12, 0.501 ns at its load) gets a buf_8 beside its
# driver, which then drives only the short net to that buffer.
dict for {name bterm} $output_nets {
  set net [$bterm getNet]
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    puts "eco: output port $name has no driver, left to sign-off"
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set sta_net [get_nets -quiet [string map {"[" "\\[" "]" "\\]"} [$net getName]]]
  if { [llength $sta_net] != 1 } {
    puts "eco: output port $name, net [$net getName] not found, left to sign-off"
    continue
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $sta_net \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name eco${eco_round}_output_$index -net_name eco${eco_round}_output_net_$index
  puts "eco: output port $name, a buf_8 beside its driver [[$driver getInst] getName]"
  incr index
}


# HOLD
# Hold is repaired after the splits, which move clock arrivals, and before the surplus hold
# buffers are read.
# The margin covers the nets that the round made, which have no wires yet: with 0.05 ns the
# trial on run 7's database missed hold by 0.02 ns after routing.
repair_timing -hold -hold_margin 0.1 -setup_margin 0.0 -verbose

# SURPLUS HOLD BUFFERS
# Hold repair at global routing padded some paths with up to eleven delay cells (run 7: nine
# dlygate4sd3_1 on the path into u_unit3.u_sampler.top_cb[7], 1.1 to 1.4 ns each at ss). The
# ECO's clock fixes then moved the capture clock earlier, and setup missed by 0.957 ns. On each
# path with less than 0.3 ns of setup slack, the hold buffer with the most hold room goes, if
# the hold slack through it, less its own delay at the fast corner, stays above 0.25 ns, and
# the net that it leaves spans at most 200 um behind a driver that is no delay cell. The
# 0.3 ns of setup margin covers the gap between these figures, on which the nets that the
# round split or joined have no wires yet, and the extracted block. Removal is one cell at a
# time, each named in the log.
proc hold_buffers_on_late_paths { margin } {
  set result {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    set cells {}
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if { $inst ne "NULL" && [$pin is_driver] && [string match hold* [get_full_name $inst]] } {
        lappend cells [get_full_name $inst]
      }
    }
    lappend result [list [get_full_name [$path_end pin]] $cells]
  }
  return $result
}

proc hold_room { name } {
  set in [get_pins -quiet $name/A]
  set out [get_pins -quiet $name/X]
  if { [llength $in] != 1 || [llength $out] != 1 } {
    return -1
  }
  set delay 1e9
  foreach edge [get_timing_edges -from $in -to $out] {
    foreach property {delay_min_rise delay_min_fall} {
      set delay [expr { min($delay, [get_property $edge $property]) }]
    }
  }
  return [expr { [get_property $out slack_min] - $delay }]
}

# The buffer's input and output nets are joined on a new net without wires. The resizer's
# remove_buffers joins them on one of the routed nets, which stops incremental global routing
# (GRT-0703, no segment reaches the moved pins).
proc remove_hold_buffer { block name } {
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  set merged [odb::dbNet_create $block ${name}_joined]
  $merged setSigType [$input_net getSigType]
  foreach net [list $input_net $output_net] {
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] ne $inst } {
        $iterm disconnect
        $iterm connect $merged
      }
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $merged
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $input_net
  odb::dbNet_destroy $output_net
  return ${name}_joined
}

# A buffer is removed only where the joined net stays short and its driver is no delay cell:
# on the trial of run 7's database, removals behind another delay cell left it driving the
# joined net at 0.96 ns of slew.
proc joinable { block name } {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    return 0
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  set driver [$input_net getFirstOutput]
  if { $driver eq "NULL" || [string match hold* [[$driver getInst] getName]]
       || [string match *__dly* [[[$driver getInst] getMaster] getName]]
       || [string match *__clkdly* [[[$driver getInst] getMaster] getName]] } {
    return 0
  }
  set xs {}
  set ys {}
  foreach net [list $input_net $output_net] {
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] ne $inst } {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set span [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  return [expr { $span <= 200.0 }]
}

set removed_hold 0
set merged_nets {}
for { set pass 0 } { $pass < 10 } { incr pass } {
  set late [hold_buffers_on_late_paths 0.3]
  set removed_now 0
  foreach entry $late {
    lassign $entry endpoint cells
    set best ""
    set best_room 0.25
    foreach name $cells {
      if { ![joinable $block $name] } continue
      set room [hold_room $name]
      if { $room > $best_room } {
        set best $name
        set best_room $room
      }
    }
    if { $best ne "" && [llength [get_cells -quiet $best]] == 1 } {
      puts [format "eco: %s, %s removed (hold room %.3f ns)" $endpoint $best $best_room]
      lappend merged_nets [remove_hold_buffer $block $best]
      incr removed_now
    }
  }
  incr removed_hold $removed_now
  puts "eco: pass $pass, [llength $late] endpoints under 0.3 ns of setup slack, $removed_now hold buffers removed"
  if { $removed_now == 0 } break
}
puts "eco: $removed_hold hold buffers removed"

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
foreach name $merged_nets {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

# The antenna repair names a new diode after the count of diodes in the block, so with gaps in
# the numbering its first new name was taken and it stopped (segmentation fault in
# setDiodeLoc, on run 7's database with 74 diodes removed; run 7's own diodes ran from 1 to
# 2,022 without a gap). The diodes that stay are numbered again from 1, after placement, so
# that the renamed diodes count as unchanged cells.
if { $diodes_removed > 0 } {
  set diodes {}
  foreach inst [$block getInsts] {
    if { [regexp {^ANTENNA_(\d+)$} [$inst getName] -> number] } {
      lappend diodes [list $number $inst]
    }
  }
  set diodes [lsort -integer -index 0 $diodes]
  foreach diode $diodes {
    [lindex $diode 1] rename ANTENNA_renumbered_[lindex $diode 0]
  }
  set number 0
  foreach diode $diodes {
    incr number
    [lindex $diode 1] rename ANTENNA_$number
  }
  puts "eco: $number antenna diodes numbered again"
}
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
# Run 7 stopped on four reset pins in turn, at about 7 minutes an attempt, and run 13's first
# round on three more. A build without a list of its own starts from those seven
# (eco_free_cells.txt), whose nets are then simply routed again if they stop nothing.
set free_file $::env(RESULTS_DIR)/5_4_eco_free_cells.txt
set free_cells {}
foreach file [list $free_file $::env(BLOCK_DIR)/eco_free_cells.txt] {
  if { [file exists $file] } {
    set channel [open $file]
    set free_cells [read -nonewline $channel]
    close $channel
    break
  }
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
