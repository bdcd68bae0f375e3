source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
source $::env(BLOCK_DIR)/route.tcl
source $::env(BLOCK_DIR)/eco_setup.tcl

# LAST ECO
# One round of named repairs on the ECO stage's result (5_4_eco.odb), for the faults that its
# rounds leave and do not mend themselves. Run 13's sign-off of that result failed on four
# checks, each from a few nets:
# - an SRAM output pin drives a long net: the chain rebuild removed the buffers behind the alpha
#   SRAM's dout0[12], [4] and one more, and put no repeater by the macro, so each pin drove
#   358 to 441 um of wire (88 fF against its 27.6 fF limit) and dout0[12] missed setup by
#   0.32 ns at ss;
# - a clock gate's enable pin collects a long met1 wire (antenna ratio 469 against 400 at
#   u_unit1_u_sampler_u_cg_desc_u_cell_clone4/GATE), which the router's antenna repair did not
#   mend in six rounds with a diode a round;
# - a clock gate drives its registers over too much wire: 4 registers of unit 3's coefficient 3
#   behind a sdlclkp_4 with 248 um of wire read 179 ps of clock slew at tt, where the limit is
#   150 ps.
# The project's lane report also failed there: lanes 2 and 3 spread 0.83 and 0.89 ns at ss.
# Each rule below takes every net of its kind, not only the ones named. Unchanged cells keep
# their places and wires; the round routes the nets that it touched, repairs antennas and fills,
# and writes 5_route.odb.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PARASITICS
# The kit's extraction rules: maximum at the slow corner, minimum at the fast one, and nominal
# for the clock slew at tt, which this session's corners do not hold and a session of its own
# reads (eco_last_typical.tcl).
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner set} {slow max fast min typical nom} {
  set ::env(ECO_EXTRACT_DB) $::env(RESULTS_DIR)/5_4_eco.odb
  set ::env(ECO_EXTRACT_RULES) $rules.$set.calibre
  set ::env(ECO_EXTRACT_SPEF) $::env(RESULTS_DIR)/5_5_last_$corner.spef
  exec openroad -no_init -exit $::env(BLOCK_DIR)/eco_extract.tcl > $::env(LOG_DIR)/5_5_last_extract_$corner.log 2>@1
  if { $corner ne "typical" } {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_5_last_$corner.spef
  }
}
set ::env(ECO_TYPICAL_DB) $::env(RESULTS_DIR)/5_4_eco.odb
set ::env(ECO_TYPICAL_SPEF) $::env(RESULTS_DIR)/5_5_last_typical.spef
set ::env(ECO_TYPICAL_OUT) $::env(RESULTS_DIR)/5_5_last_clock_slew.txt
file delete $::env(ECO_TYPICAL_OUT)
exec openroad -no_init -exit $::env(BLOCK_DIR)/eco_last_typical.tcl > $::env(LOG_DIR)/5_5_last_typical.log 2>@1
if { ![file exists $::env(ECO_TYPICAL_OUT)] } {
  error "eco_last: the tt session wrote no clock slew list, see $::env(LOG_DIR)/5_5_last_typical.log"
}
set ::env(ECO_LANES_DB) $::env(RESULTS_DIR)/5_4_eco.odb
set ::env(ECO_LANES_SPEF) $::env(RESULTS_DIR)/5_5_last_slow.spef
set ::env(ECO_LANES_OUT) $::env(RESULTS_DIR)/5_5_last_lane_bits.txt
file delete $::env(ECO_LANES_OUT)
exec openroad -no_init -exit $::env(BLOCK_DIR)/eco_last_lanes.tcl > $::env(LOG_DIR)/5_5_last_lanes.log 2>@1
if { ![file exists $::env(ECO_LANES_OUT)] } {
  error "eco_last: the lane session wrote no list, see $::env(LOG_DIR)/5_5_last_lanes.log"
}

proc report_state { tag } {
  eco_func_case 1
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/5_5_last_setup_$tag.rpt
  report_check_types -max_slew -max_capacitance -violators > $::env(REPORTS_DIR)/5_5_last_electrical_$tag.rpt
  eco_func_case 0
  puts [format "eco_last: %s, setup %.3f ns and hold %.3f ns in func" $tag [expr { $setup * 1e9 }] [expr { $hold * 1e9 }]]
}
report_state before

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Length of a net's routed wire in um.
proc wire_length { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return 0.0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  set total 0
  while { 1 } {
    set op [$decoder next]
    if { $op == $::odb::dbWireDecoder_END_DECODE } break
    if { $op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint] 0 1]
      if { [llength $last] == 2 } {
        set total [expr { $total + abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1]) }]
      }
      set last $point
    } else {
      set last {}
    }
  }
  return [expr { $total / double([[ord::get_db_tech] getDbUnitsPerMicron]) }]
}

# A point just outside the macro edge nearest to a macro pin, in um: 4 um above the top edge,
# 8 um below the bottom edge or 6 um beside a side edge, so that a placed cell clears the halo.
proc beside_macro_pin { iterm } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pin [$iterm getBBox]
  set box [[$iterm getInst] getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2.0 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2.0 }]
  set distances [list [expr { [$box yMax] - $y }] top [expr { $y - [$box yMin] }] bottom \
                      [expr { $x - [$box xMin] }] left [expr { [$box xMax] - $x }] right]
  set side [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  switch $side {
    top    { set y [expr { [$box yMax] + 4 * $dbu }] }
    bottom { set y [expr { [$box yMin] - 8 * $dbu }] }
    left   { set x [expr { [$box xMin] - 6 * $dbu }] }
    right  { set x [expr { [$box xMax] + 6 * $dbu }] }
  }
  return [list [expr { $x / $dbu }] [expr { $y / $dbu }]]
}

set index 0

# LATE PATHS
# Every path under 0.1 ns of setup slack in func is read for runs of buffers, each driving only
# the next cell, as the ECO stage's chain rebuild reads them, but with the repeaters of earlier
# rounds counted too. On run 13's ECO result the one failing path, the alpha SRAM's dout0[12]
# to u_alpha_store.reg_rdata[12], ran through 15 buffers: the splits of rounds 5 and 6 and the
# chains of rounds 1 and 4 each took their places from the wire of the round before, which ran
# three times east and west along the macro's bottom edge before it turned north to the
# register, 1.5 mm away (5.0 ns of buffers and wire, -0.322 ns).
# A run is removed and rebuilt along the shortest of these routes that crosses no macro: the
# two Ls from the driver to the loads, and for each macro a detour past either of its sides
# (three legs). A macro output pin starts the route just outside the macro edge. buf_12
# repeaters go on the route, the first 40 um from the start and then one each 500 um. A last
# buffer whose loads spread over more than 200 um stays and drives them.
proc last_buffer { inst } {
  if { ![string match *__buf_* [[$inst getMaster] getName]] || [string match hold* [$inst getName]] } {
    return 0
  }
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  return [expr { $in ne "NULL" && $out ne "NULL" && [$in getSigType] ne "CLOCK" && [$out getSigType] ne "CLOCK" }]
}

proc last_runs { margin } {
  eco_func_case 1
  set runs {}
  set taken [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
                      -slack_max $margin] {
    set cells {}
    foreach pin [[$path_end path] pins] {
      if { [$pin is_driver] && [$pin instance] ne "NULL" } {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if { $inst ne "NULL" } {
          lappend cells $inst
        }
      }
    }
    set run {}
    foreach inst [concat [lreverse $cells] NULL] {
      set member [expr { $inst ne "NULL" && [last_buffer $inst] && ![dict exists $taken [$inst getName]] }]
      if { $member } {
        lappend run $inst
      }
      set ends [expr { !$member || [llength [eco_inputs [[$inst findITerm X] getNet]]] != 1 }]
      if { $ends } {
        if { [llength $run] >= 2 } {
          lappend runs [list [get_full_name [$path_end pin]] [get_property $path_end slack] $run]
          foreach buffer $run {
            dict set taken [$buffer getName] 1
          }
        }
        set run {}
      }
    }
  }
  eco_func_case 0
  return $runs
}

# whether the segment between two points (dbu) passes through a macro
proc crosses_macro { ax ay bx by } {
  foreach box $::eco_macro_boxes {
    lassign $box x0 y0 x1 y1
    if { max($ax, $bx) > $x0 && min($ax, $bx) < $x1 && max($ay, $by) > $y0 && min($ay, $by) < $y1 } {
      return 1
    }
  }
  return 0
}

proc route_length { route } {
  set length 0.0
  foreach a [lrange $route 0 end-1] b [lrange $route 1 end] {
    set length [expr { $length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1]) }]
  }
  return $length
}

# the point at distance d along a route of points
proc route_at { route d } {
  foreach a [lrange $route 0 end-1] b [lrange $route 1 end] {
    set leg [expr { abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1]) }]
    if { $d <= $leg && $leg > 0 } {
      set f [expr { $d / double($leg) }]
      return [list [expr { [lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $f }] \
                   [expr { [lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $f }]]
    }
    set d [expr { $d - $leg }]
  }
  return [lindex $route end]
}

proc rebuild_run { block run tag } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set last [lindex $run end]
  set end_pins [eco_inputs [[$last findITerm X] getNet]]
  set xs [lmap iterm $end_pins { lindex [eco_iterm_xy $iterm] 0 }]
  set ys [lmap iterm $end_pins { lindex [eco_iterm_xy $iterm] 1 }]
  set remove $run
  if { [llength $end_pins] == 0 || ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) > 200.0 } {
    set remove [lrange $run 0 end-1]
    set end_pins [list [$last findITerm A]]
  }
  if { [llength $remove] < 2 } {
    return 0
  }
  set driver [[[[lindex $remove 0] findITerm A] getNet] getFirstOutput]
  if { $driver eq "NULL" } {
    puts "eco_last: run from [[lindex $remove 0] getName] has no driving cell, left as it is"
    return 0
  }
  if { [[[$driver getInst] getMaster] isBlock] } {
    lassign [beside_macro_pin $driver] sx sy
    set sx [expr { $sx * $dbu }]
    set sy [expr { $sy * $dbu }]
  } else {
    lassign [eco_iterm_xy $driver] sx sy
  }
  set ex 0.0
  set ey 0.0
  foreach iterm $end_pins {
    lassign [eco_iterm_xy $iterm] x y
    set ex [expr { $ex + $x / double([llength $end_pins]) }]
    set ey [expr { $ey + $y / double([llength $end_pins]) }]
  }
  set candidates [list [list [list $sx $sy] [list $ex $sy] [list $ex $ey]] \
                       [list [list $sx $sy] [list $sx $ey] [list $ex $ey]]]
  set halo [expr { 20 * $dbu }]
  foreach box $::eco_macro_boxes {
    lassign $box x0 y0 x1 y1
    foreach xd [list [expr { $x0 - $halo }] [expr { $x1 + $halo }]] {
      lappend candidates [list [list $sx $sy] [list $xd $sy] [list $xd $ey] [list $ex $ey]]
    }
    foreach yd [list [expr { $y0 - $halo }] [expr { $y1 + $halo }]] {
      lappend candidates [list [list $sx $sy] [list $sx $yd] [list $ex $yd] [list $ex $ey]]
    }
  }
  set best {}
  set best_length 1e18
  foreach route $candidates {
    set clear 1
    foreach a [lrange $route 0 end-1] b [lrange $route 1 end] {
      if { [crosses_macro {*}$a {*}$b] } {
        set clear 0
      }
    }
    set length [route_length $route]
    if { $clear && $length < $best_length } {
      set best $route
      set best_length $length
    }
  }
  set names [lmap inst $remove { $inst getName }]
  if { [llength $best] == 0 } {
    puts "eco_last: no route clear of the macros for the run [lindex $names 0] ... [lindex $names end], left as it is"
    return 0
  }
  set places {}
  for { set d [expr { 40.0 * $dbu }] } { $d < $best_length - 100.0 * $dbu || [llength $places] == 0 } { set d [expr { $d + 500.0 * $dbu }] } {
    lappend places [route_at $best [expr { min($d, $best_length / 2.0) }]]
  }
  foreach inst $remove {
    eco_join_buffer $block $inst
  }
  set pins [lmap iterm $end_pins { eco_sta_pin $iterm }]
  for { set k [expr { [llength $places] - 1 }] } { $k >= 0 } { incr k -1 } {
    lassign [lindex $places $k] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -load_pins $pins \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name ${tag}_${k}_ -net_name ${tag}_net_${k}_
    set repeater [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
    set pins [eco_sta_pin [$repeater findITerm A]]
  }
  puts [format "eco_last: run of %d buffers (%s ... %s) rebuilt over a route of %.0f um with %d buf_12 (%s)" \
    [llength $remove] [lindex $names 0] [lindex $names end] [expr { $best_length / double($dbu) }] [llength $places] \
    [join [lmap point $best { format "(%.0f, %.0f)" [expr { [lindex $point 0] / double($dbu) }] [expr { [lindex $point 1] / double($dbu) }] }] " - "]]
  return [llength $places]
}

set runs [last_runs 0.1]
set repeaters 0
foreach entry $runs {
  lassign $entry endpoint slack run
  puts [format "eco_last: %s at %.3f ns, a run of %d buffers" $endpoint $slack [llength $run]]
  incr repeaters [rebuild_run $block $run eco_last_run_$index]
  incr index
}
puts "eco_last: [llength $runs] buffer runs on paths under 0.1 ns in func, $repeaters repeaters"

# SRAM OUTPUT PINS
# An SRAM output that drives more than 150 um of wire gets a buf_8 just outside the macro edge
# at the pin, which then drives all its loads. On run 13's ECO result the other SRAM outputs
# drove at most 117 um and passed their 27.6 fF limit.
set macro_outputs 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm getIoType] ne "OUTPUT" || $net eq "NULL" } continue
    set length [wire_length $net]
    if { $length <= 150.0 } continue
    set sta_net [get_nets -quiet [string map {"[" "\\[" "]" "\\]"} [$net getName]]]
    if { [llength $sta_net] != 1 } {
      error "eco_last: net [$net getName] of [$inst getName]/[[$iterm getMTerm] getName] not found"
    }
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net $sta_net -location [beside_macro_pin $iterm] \
      -buffer_name eco_last_macro_$index -net_name eco_last_macro_net_$index
    puts [format "eco_last: %s/%s drives %.0f um, a buf_8 at the macro edge" [$inst getName] \
      [[$iterm getMTerm] getName] $length]
    incr index
    incr macro_outputs
  }
}
puts "eco_last: $macro_outputs SRAM outputs buffered"

# ANTENNA FAULTS
# A cell input with an antenna fault gets a buf_2 beside it that drives only that pin, so the
# pin sees the short wire from the buffer and the long wire ends on the buffer's larger gate.
# An SRAM input gets its buffer outside the macro edge. The nets are routed again below, and the
# router's antenna repair takes what is left.
set report $::env(REPORTS_DIR)/5_5_last_antennas_before.log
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
foreach pin_name $faults {
  set iterm [$block findITerm $pin_name]
  if { $iterm eq "NULL" } {
    error "eco_last: antenna pin $pin_name not found"
  }
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    set location [beside_macro_pin $iterm]
  } else {
    lassign [eco_iterm_xy $iterm] x y
    set location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins [eco_sta_pin $iterm] -location $location \
    -buffer_name eco_last_antenna_$index -net_name eco_last_antenna_net_$index
  puts "eco_last: $pin_name has an antenna fault, a buf_2 beside it"
  incr index
}
puts "eco_last: [llength $faults] antenna faults"

# CLOCK SLEW AT TT
# A clock net whose register clock pins read over 0.14 ns at tt (eco_last_typical.tcl) gets a
# clkbuf_8 beside its driver, which then drives the whole net. The 10 ps under the limit cover
# the gap between this extraction and sign-off's.
set channel [open $::env(ECO_TYPICAL_OUT)]
set slow_clocks [split [read -nonewline $channel] "\n"]
close $channel
foreach line $slow_clocks {
  lassign $line name slew
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
    error "eco_last: clock net $name not found or without a driver"
  }
  set driver [[$net getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set sta_net [get_nets -quiet [string map {"[" "\\[" "]" "\\]"} $name]]
  if { [llength $sta_net] != 1 } {
    error "eco_last: clock net $name not found by the timer"
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -net $sta_net \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name eco_last_clock_$index -net_name eco_last_clock_net_$index
  # insert_buffer appends a number to the names that it is given; the buffer now drives the net
  set buffer [[[$block findNet $name] getFirstOutput] getInst]
  if { ![string match eco_last_clock_* [$buffer getName]] } {
    error "eco_last: clock net $name is driven by [$buffer getName] after the insertion"
  }
  foreach pin {A X} {
    [[$buffer findITerm $pin] getNet] setSigType CLOCK
  }
  puts [format "eco_last: clock net %s, %.3f ns at tt behind %s, a clkbuf_8 beside the driver" $name $slew [$driver getName]]
  incr index
}
puts "eco_last: [llength $slow_clocks] clock nets over 0.14 ns at tt"

# CAMERA CAPTURE SPREAD
# Within a lane, data minus PCLK arrival at the capture flops may spread 0.8 ns at ss and at ff.
# Run 13's lanes 2 and 3 spread 0.83 and 0.89 ns at ss: lane 2's data bits came 0.6 ns before
# its syncs, lane 3's syncs 0.5 ns before its data, each group behind whole dlygate4sd3_1 hold
# cells of about 1.16 ns at ss. In a lane over 0.70 ns, each bit more than 0.60 ns under the
# lane's latest (eco_last_lanes.tcl) gets a dlygate4sd1_1 beside its capture flop: about 0.36 ns
# at ss and 0.12 ns at ff, so a late bit gains hold margin and keeps over 0.6 ns of setup
# (capture budget: -1.1 to +1.5 ns).
set channel [open $::env(ECO_LANES_OUT)]
set lane_bits [split [read -nonewline $channel] "\n"]
close $channel
foreach line $lane_bits {
  lassign $line pin_name lane low high
  set pin [get_pins -quiet [string map {"[" "\\[" "]" "\\]"} $pin_name]]
  if { [llength $pin] != 1 } {
    error "eco_last: capture pin $pin_name not found"
  }
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -load_pins $pin \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name eco_last_lane_$index -net_name eco_last_lane_net_$index
  puts [format "eco_last: lane %d, %s from %+.3f to %+.3f ns at ss, a dlygate4sd1_1 ahead of it" $lane $pin_name $low $high]
  incr index
}
puts "eco_last: [llength $lane_bits] capture bits delayed"

# HOLD
# The clock buffers move their registers' clock later; hold is repaired with a small margin for
# the nets that this round made, which have no wires yet. As in the ECO stage, clock cells and
# the smallest buffers are kept out of the repair.
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkbuf_* */sky130_fd_sc_hd__clkinv* */sky130_fd_sc_hd__clkdlybuf*}]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__buf_1 */sky130_fd_sc_hd__buf_2}]
repair_timing -hold -hold_margin 0.03 -setup_margin 0.0 -verbose

# PLACEMENT
# Cells that the round left alone are locked, so that only new cells move, and each gets its
# own status back afterwards.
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
puts "eco_last: [llength $changed] new or changed cells"
foreach inst $changed {
  lassign [$inst getLocation] x y
  puts [format "eco_last: %s %s at (%.1f, %.1f)" [$inst getName] [[$inst getMaster] getName] \
    [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]]
}
report_state placed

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
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco_last: [dict size $touched] nets routed again"

# The router's antenna repair names a new diode after the count of diodes in the block, so the
# diodes that the rebuilt runs lost leave gaps that stop it (the ECO stage's note on run 7).
# The diodes that stay are numbered again from 1.
if { $::eco_chain_diodes > 0 } {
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
  puts "eco_last: $::eco_chain_diodes antenna diodes removed, $number numbered again"
}
orfs_write_db $::env(RESULTS_DIR)/5_5_last_placed.odb

# Detailed routing, antenna repair and fill run in a session of their own (eco_last_route.tcl).
# The router can stop on a pin without an access point (DRT-1231); each attempt then frees that
# pin's cell of its wires, as the ECO stage does.
set free_cells {}
for { set attempt 0 } { 1 } { incr attempt } {
  set ::env(ECO_FREE_CELLS) $free_cells
  set route_log $::env(LOG_DIR)/5_5_last_route_$attempt.log
  set failed [catch {
    exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
      $::env(BLOCK_DIR)/eco_last_route.tcl > $route_log 2>@1
  } message]
  if { !$failed } {
    puts "eco_last: routed in attempt $attempt ($route_log)"
    break
  }
  set log [open $route_log]
  set pins [regexp -all -inline -- {Pin (\S+) does not have access point} [read $log]]
  close $log
  if { [llength $pins] == 0 } {
    error "eco_last: routing stopped, see $route_log: $message"
  }
  set pin_name [lindex $pins end]
  set cell [string range $pin_name 0 [expr { [string last / $pin_name] - 1 }]]
  if { $attempt >= 7 || [lsearch -exact $free_cells $cell] >= 0 } {
    error "eco_last: detailed routing still stops on $pin_name without an access point"
  }
  puts "eco_last: $pin_name has no access point, its cell's nets are routed again"
  lappend free_cells $cell
}
