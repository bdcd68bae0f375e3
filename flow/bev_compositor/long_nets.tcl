# LONG NETS ON THE GLOBAL ROUTE
# The clock stage splits long nets on the straight line between the pins, and its repeaters
# that fall on an SRAM are legalized to a free row, often at the far edge. Nets whose pins face
# each other across an SRAM also route round it at about twice their estimated length. In
# run 9 this left 685 single-load nets over 500 um of global route. Each one gets a buf_8
# every 400 um of its own route, at gcells that the route passes, so never on a macro.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gcell [expr { round(6.9 * $dbu) }]
set segment_length 400.0
# The path through gcell centres runs up to a tenth shorter than the router's own length.
set split_limit 450.0

proc gcell_of { iterm gcell } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return "[expr { $x / $gcell }] [expr { $y / $gcell }]"
}

proc nearest_gcell { cells cell } {
  if { [dict exists $cells $cell] } {
    return $cell
  }
  lassign $cell x y
  set best {}
  set best_distance 1e9
  foreach other [dict keys $cells] {
    lassign $other u v
    set distance [expr { abs($u - $x) + abs($v - $y) }]
    if { $distance < $best_distance } {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

# gcells of a net's global route from one pin to the other, or nothing
proc route_gcells { net from to gcell } {
  set next [dict create]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set x0 [expr { [$box xMin] / $gcell }]
    set y0 [expr { [$box yMin] / $gcell }]
    set x1 [expr { max($x0, ([$box xMax] - 1) / $gcell) }]
    set y1 [expr { max($y0, ([$box yMax] - 1) / $gcell) }]
    set previous {}
    for { set x $x0 } { $x <= $x1 } { incr x } {
      for { set y $y0 } { $y <= $y1 } { incr y } {
        set cell "$x $y"
        if { ![dict exists $next $cell] } {
          dict set next $cell {}
        }
        if { $previous ne "" } {
          dict lappend next $cell $previous
          dict lappend next $previous $cell
        }
        set previous $cell
      }
    }
  }
  if { [dict size $next] == 0 } {
    return {}
  }
  # global routing can take a pin's gcell as the one beside that of its average position
  set start [nearest_gcell $next [gcell_of $from $gcell]]
  set end [nearest_gcell $next [gcell_of $to $gcell]]
  set parent [dict create $start {}]
  set queue [list $start]
  while { [llength $queue] > 0 && ![dict exists $parent $end] } {
    set queue [lassign $queue cell]
    foreach neighbor [dict get $next $cell] {
      if { ![dict exists $parent $neighbor] } {
        dict set parent $neighbor $cell
        lappend queue $neighbor
      }
    }
  }
  if { ![dict exists $parent $end] } {
    return {}
  }
  set path [list $end]
  set cell $end
  while { [dict get $parent $cell] ne "" } {
    set cell [dict get $parent $cell]
    lappend path $cell
  }
  return [lreverse $path]
}

# CANDIDATES
set candidates {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 } continue
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend drivers $iterm
    } elseif { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $drivers] != 1 || [llength $loads] != 1 } continue
  set cells 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    incr cells [expr { max([$box dx], [$box dy]) / $gcell }]
  }
  if { $cells * $gcell < $split_limit * $dbu } continue
  set path [route_gcells $net [lindex $drivers 0] [lindex $loads 0] $gcell]
  set length [expr { ([llength $path] - 1) * $gcell / double($dbu) }]
  if { $length > $split_limit } {
    lappend candidates [list $net [lindex $loads 0] $path $length]
  }
}
puts "long nets: [llength $candidates] single-load nets over $split_limit um of global route"

# REPEATERS ON THE ROUTE
# Each repeater takes over the load, from the load back towards the driver. The cells are made
# in the database directly, because insert_buffer legalizes each cell at once, and in a session
# that had not legalized before it stopped with a floating point exception in the legalizer.
global_route -start_incremental
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set index 0
set added 0
foreach candidate $candidates {
  lassign $candidate net load path length
  set segments [expr { int(ceil($length / $segment_length)) }]
  set last [expr { [llength $path] - 1 }]
  for { set k [expr { $segments - 1 }] } { $k >= 1 } { incr k -1 } {
    lassign [lindex $path [expr { round($k * $last / double($segments)) }]] x y
    set repeater [odb::dbInst_create $block $master long_net_${index}_$k]
    $repeater setLocation [expr { $x * $gcell }] [expr { $y * $gcell }]
    $repeater setPlacementStatus PLACED
    set output [odb::dbNet_create $block long_net_net_${index}_$k]
    $load disconnect
    $load connect $output
    [$repeater findITerm A] connect $net
    [$repeater findITerm X] connect $output
    set load [$repeater findITerm A]
    incr added
  }
  incr index
}
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_long_nets.rpt
puts "long nets: $added repeaters on $index nets"

# TIMING AFTER THE REPEATERS
# Cells made in the database leave their nets marked stale in the parasitic estimator, and
# only a placement estimate clears the mark, so repair_timing stopped on EST-0104 after a
# global-route estimate alone. Buffer removal is left out because it would take the
# repeaters out again.
estimate_parasitics -placement
estimate_parasitics -global_routing
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -skip_buffer_removal -match_cell_footprint -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_long_nets_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
write_guides $::env(RESULTS_DIR)/route.guide

source $::env(BLOCK_DIR)/antenna.tcl
