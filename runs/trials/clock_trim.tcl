set trim_window [expr { [info exists ::env(TRIM_WINDOW)] ? $::env(TRIM_WINDOW) : 0.55 }]
set trim_step 0.15
set block [ord::get_db_block]
set_propagated_clock [get_clocks core_clk]

proc is_tree { inst } {
  set name [$inst getName]
  return [expr { [info exists ::tree_member($name)] || [string match core_clk_trim* $name] }]
}

proc tree_cells { inst } {
  set cells {}
  foreach load [net_loads [[$inst findITerm [output_term $inst]] getNet]] {
    if { [is_tree [$load getInst]] } {
      lappend cells [$load getInst]
    }
  }
  return $cells
}

# earliest and latest sink arrival below a tree cell
proc sink_range { inst } {
  set name [$inst getName]
  if { [info exists ::range($name)] } {
    return $::range($name)
  }
  set early 1e9
  set late -1e9
  foreach load [net_loads [[$inst findITerm [output_term $inst]] getNet]] {
    set load_inst [$load getInst]
    if { [is_tree $load_inst] } {
      lassign [sink_range $load_inst] e l
    } else {
      set e [get_property [sta_pin $load_inst [[$load getMTerm] getName]] arrival_max_rise]
      set l $e
    }
    set early [expr { min($early, $e) }]
    set late [expr { max($late, $l) }]
  }
  set ::range($name) [list $early $late]
  return $::range($name)
}

# delay chains, fastest last: cell and its delay at ss into a light load
set chain_cells {{clkdlybuf4s50_1 0.80} {clkdlybuf4s25_1 0.45} {clkbuf_2 0.20}}
set trim_count 0
proc add_delay { inst amount } {
  set input [$inst findITerm [input_term $inst]]
  set driver_net [$input getNet]
  lassign [$inst getLocation] x y
  set cells {}
  set left $amount
  foreach pair $::chain_cells {
    lassign $pair cell delay
    while { $left >= $delay - 0.05 } {
      lappend cells $cell
      set left [expr { $left - $delay }]
    }
  }
  if { [llength $cells] == 0 } {
    return 0
  }
  set previous $input
  foreach cell $cells {
    set name core_clk_trim$::trim_count
    incr ::trim_count
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sky130_fd_sc_hd__$cell] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $previous disconnect
    $previous connect $net
    set previous [$buffer findITerm A]
  }
  $previous connect $driver_net
  return [llength $cells]
}

foreach pass {1 2} {
  estimate_parasitics -placement
  array unset ::tree_member
  array unset ::range
  foreach level {leaf branch gate second first arm pin} {
    foreach name $::clock_levels($level) {
      set ::tree_member($name) 1
    }
  }
  lassign [sink_range [$block findInst core_clk_pin]] first_sink last_sink
  set floor [expr { $last_sink - $trim_window }]
  puts [format "trim pass %d: sinks from %.3f to %.3f ns, floor %.3f" $pass $first_sink $last_sink $floor]
  set inserted 0
  set queue [list [list [$block findInst core_clk_pin] 0.0]]
  while { [llength $queue] > 0 } {
    lassign [lindex $queue 0] inst shift
    set queue [lrange $queue 1 end]
    lassign $::range([$inst getName]) early late
    set early [expr { $early + $shift }]
    set late [expr { $late + $shift }]
    set need [expr { $floor - $early }]
    set room [expr { $last_sink - $late }]
    set amount [expr { min($need, $room) }]
    if { $need > 0 && $amount >= $::trim_step } {
      set added [add_delay $inst $amount]
      if { $added > 0 } {
        incr inserted $added
        set shift [expr { $shift + $amount }]
      }
    }
    foreach child [tree_cells $inst] {
      lappend queue [list $child $shift]
    }
  }
  puts "trim pass $pass: $inserted delay cells"
}
estimate_parasitics -placement
unset_propagated_clock [get_clocks core_clk]
