# CORE CLOCK TREE
build_core_clock_tree

# TIMING AFTER THE TREE
# Port budgets count from the built tree, so the SDC is read again once the clocks propagate.
# The stock script has dropped SDC_FILE by now, so the path comes as FLOW_SDC.
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# LONE REGISTERS ON UPPER TREE NETS
# The tree builder hangs a register that stands apart from the rest of its clock straight on
# an upper net of the tree. In run 6 the vsync capture flops of lanes 0 and 3 sat on the
# first-level nets of their PCLK trees, with 0.67 and 0.36 ns of clock slew at tt and the
# earliest arrival of the lane. Each such register gets a leaf buffer of its own beside it.
# The tree builder's dummy loads drive nothing and do not count as buffers.
set block [ord::get_db_block]
set lone {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]] } continue
  set buffers 0
  set registers {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    set master [[[$iterm getInst] getMaster] getName]
    if { [string match *__clkbuf_* $master] && [[[$iterm getInst] findITerm X] getNet] ne "NULL" } {
      incr buffers
    } elseif { [string match *__sdf* $master] || [string match *__df* $master] || [string match *__dlx* $master] } {
      lappend registers $iterm
    }
  }
  if { $buffers > 0 } {
    set lone [concat $lone $registers]
  }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set index 0
foreach iterm $lone {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  puts "clock: [$inst getName] gets a leaf of its own"
  insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 \
    -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
    -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
    -buffer_name clock_lone_leaf$index -net_name clock_lone_leaf_net$index
  incr index
}

# CAMERA AND HOST TREE NETS NEAR THE SLEW LIMIT
# The ECO leaves the clock trees alone, so a tree-builder net that the estimate puts over
# 0.35 ns at ss, with margin for the extracted wire, is mended here. In run 9 the ECO gave two
# such leaf nets of lanes 0 and 3 a twin. A driver below clkbuf_16 is made clkbuf_16, and a
# clkbuf_16 gets a twin at the centroid of the half of its loads farther away. Passes repeat
# on the new estimate until no net is over: in run 11 a single pass at 0.38 ns gave lane 3's
# twin loads on both sides of an SRAM row, and its net reached 0.555 ns extracted.
# The shift-mode path from core_clk to the lanes' test muxes is held to the same bound: the
# tree builder's repeaters on it left a buf_12 driving 609 um to lane 3's mux in run 11, at
# 0.501 ns extracted.
proc test_path_nets { block } {
  set nets {}
  set pending [list [[[$block findInst core_clk_test] findITerm X] getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" } continue
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [string match *buf_* [[[$iterm getInst] getMaster] getName]] } {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return $nets
}
# Its estimate misses the detours round the SRAMs (that net read 0.246 ns here on the same
# placement, twice as little as extracted), so every driver on the path is made clkbuf_16 first.
foreach net [test_path_nets $block] {
  set inst [[$net getFirstOutput] getInst]
  if { [[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkbuf_16" } {
    puts "clock: test path driver [$inst getName] made clkbuf_16 from [[$inst getMaster] getName]"
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  }
}
set index 0
for { set pass 0 } { $pass < 4 } { incr pass } {
set mended 0
set checked [test_path_nets $block]
foreach net [$block getNets] {
  if { [string match clknet_* [$net getName]] || [string match clock_twin_net* [$net getName]] } {
    lappend checked $net
  }
}
foreach net $checked {
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } continue
  set inst [$driver getInst]
  set slew [get_property [get_pins "[$inst getName]/X"] slew_max]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set slew [expr { max($slew, [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]) }]
    }
  }
  if { $slew <= 0.35 } continue
  incr mended
  set master [[$inst getMaster] getName]
  if { $master ne "sky130_fd_sc_hd__clkbuf_16" } {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    puts [format "clock: %s at %.3f ns, %s made clkbuf_16" [$net getName] $slew $master]
    continue
  }
  lassign [$inst getLocation] x y
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    lassign [[$iterm getInst] getLocation] lx ly
    lappend loads [list $iterm [expr { abs($lx - $x) + abs($ly - $y) }]]
  }
  if { [llength $loads] < 2 } continue
  set far [lrange [lsort -integer -index 1 $loads] [expr { [llength $loads] / 2 }] end]
  set sum_x 0
  set sum_y 0
  foreach load $far {
    lassign [[[lindex $load 0] getInst] getLocation] lx ly
    incr sum_x $lx
    incr sum_y $ly
  }
  while { [$block findInst clock_twin$index] ne "NULL" } {
    incr index
  }
  set twin [odb::dbInst_create $block [$inst getMaster] clock_twin$index]
  $twin setLocation [expr { $sum_x / [llength $far] }] [expr { $sum_y / [llength $far] }]
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect [[$inst findITerm A] getNet]
  set twin_net [odb::dbNet_create $block clock_twin_net$index]
  $twin_net setSigType CLOCK
  [$twin findITerm X] connect $twin_net
  foreach load $far {
    [lindex $load 0] disconnect
    [lindex $load 0] connect $twin_net
  }
  puts [format "clock: %s at %.3f ns, %d of %d loads to a twin" [$net getName] $slew [llength $far] [llength $loads]]
  incr index
}
detailed_placement
estimate_parasitics -placement
if { $mended == 0 } break
}
global_connect
estimate_parasitics -placement

# LONG NETS
# A signal net is split every 500 um, where a buf_4 at ss reaches 0.4 ns of slew, so that the
# routed net meets the 0.5 ns limit without help from antenna diodes.
repair_design -max_wire_length 500 -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose

# REPAIR
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -match_cell_footprint -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
