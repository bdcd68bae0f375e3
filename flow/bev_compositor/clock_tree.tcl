source $::env(BLOCK_DIR)/setup.tcl

# CORE CLOCK TREE
# The core_clk tree is built here, level by level from the registers up, and the tree builder
# builds only the camera and host trees. Every core_clk register and SRAM clock pin sits below
# the same chain of cells:
#   pin buffer, arm, first level, second level, gate, branch, leaf
# An ungated group has a clkbuf_4 in place of the gate, so that it is neither early nor delayed
# by a balancing chain.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set leaf_master   sky130_fd_sc_hd__clkbuf_8
set buffer_master sky130_fd_sc_hd__clkbuf_16
set stand_master  sky130_fd_sc_hd__clkbuf_4
set leaf_sinks    20       ;# sinks a leaf
set leaf_span     120      ;# um
set branch_leaves 12
set branch_span   500
set second_fanout 8
set second_span   300
set first_fanout  6
set first_span    800
set arm_fanout    2
set arm_span      1600

# HELPERS
proc sink_of { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $iterm $x $y]
}

proc centroid { sinks } {
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $sinks {
    set sum_x [expr { $sum_x + [lindex $sink 1] }]
    set sum_y [expr { $sum_y + [lindex $sink 2] }]
  }
  return [list [expr { round($sum_x / [llength $sinks]) }] [expr { round($sum_y / [llength $sinks]) }]]
}

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Channel of a point: the band between two SRAM rows, the inside of a row (the A/B gap or
# the west margin), or the east column
proc channel_of { x y } {
  if { $x > $::macro_east } {
    return east
  }
  set band 0
  foreach row $::macro_rows {
    lassign $row bottom top
    if { $y >= $top } {
      incr band
    } elseif { $y > $bottom } {
      return row$band
    }
  }
  return band$band
}

# Recursive bisection at the median of the longer side, until a group has at most max_count
# sinks and spans at most max_span um each way. Groups of 500 um or less are first split by
# channel, since a short net that crosses an SRAM row has no tracks to do it.
proc split_sinks { sinks max_count max_span } {
  if { $max_span <= 500 } {
    set channels [dict create]
    foreach sink $sinks {
      dict lappend channels [channel_of [lindex $sink 1] [lindex $sink 2]] $sink
    }
    if { [dict size $channels] > 1 } {
      set groups {}
      dict for {channel members} $channels {
        set groups [concat $groups [split_sinks $members $max_count $max_span]]
      }
      return $groups
    }
  }
  set span [expr { round($max_span * [[ord::get_db_tech] getDbUnitsPerMicron]) }]
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $sinks] <= $max_count && $width <= $span && $height <= $span } {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $max_count $max_span] \
    [split_sinks [lrange $sorted $half end] $max_count $max_span]]
}

# A clock buffer at x y driving loads, with its input left open; returns the input as a sink
proc clock_buffer { level master_name name x y loads } {
  lappend ::clock_levels($level) $name
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return [sink_of [$buffer findITerm A]]
}

# One buffer for each group of sinks, at the group's centroid; returns their inputs
proc buffer_groups { level master_name prefix sinks max_count max_span } {
  set inputs {}
  foreach group [split_sinks $sinks $max_count $max_span] {
    lassign [centroid $group] x y
    lappend inputs [clock_buffer $level $master_name $prefix[llength $inputs] $x $y \
      [lmap sink $group { lindex $sink 0 }]]
  }
  return $inputs
}

# LOCKUP LATCHES
# Stitching put each lockup latch halfway between the two flops that it joins, often far from
# the other sinks of its clock, where the tree gave it a short branch of its own (lanes 0
# and 2 missed their skew by up to 0.32 ns in run 4). Each goes beside the flop that drives
# it, found through any repair buffers on the way, which its own clock also clocks.
foreach inst [$block getInsts] {
  if { ![string match scan_lockup_* [$inst getName]] } continue
  set driver [[[$inst findITerm D] getNet] getFirstOutput]
  while { [string match *__buf_* [[[$driver getInst] getMaster] getName]] } {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  $inst setLocation {*}[[$driver getInst] getLocation]
}

# SRAM ROWS
set ::macro_rows {}
set ::macro_east 0
foreach inst [macro_instances sky130_sram_2kbyte_1rw1r_32x512_8 {.}] {
  set box [$inst getBBox]
  set ::macro_east [expr { max($::macro_east, [$box xMax]) }]
  if { [lsearch -exact $::macro_rows [list [$box yMin] [$box yMax]]] < 0 } {
    lappend ::macro_rows [list [$box yMin] [$box yMax]]
  }
}
set ::macro_rows [lsort -integer -index 0 $::macro_rows]

# SINKS OF THE CORE CLOCK PIN
set pin_net [[$block findBTerm core_clk] getNet]
set gates {}
set ungated {}
set mux_inputs {}
foreach iterm [net_loads $pin_net] {
  switch -glob [[[$iterm getInst] getMaster] getName] {
    *__sdlclkp_* { lappend gates [$iterm getInst] }
    *__mux2_*    { lappend mux_inputs $iterm }
    default      { lappend ungated [sink_of $iterm] }
  }
}
puts "clock_tree: core_clk has [llength $gates] clock gates, [llength $ungated] ungated sinks and [llength $mux_inputs] test muxes"

# GATES
# sdlclkp_4 reaches the 0.5 ns slew limit at about 0.09 pF at ss, so a gate drives only its
# branch buffers, which stand beside it at the centroid of its leaves.
set gate_inputs {}
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set name [regsub -all {[^A-Za-z0-9_]} [$gate getName] _]
  set leaves [buffer_groups leaf $leaf_master ${name}_leaf [lmap iterm [net_loads $output] { sink_of $iterm }] \
    $leaf_sinks $leaf_span]
  lassign [centroid $leaves] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  set index 0
  foreach group [split_sinks $leaves $branch_leaves $branch_span] {
    set branch [clock_buffer branch $buffer_master ${name}_branch$index $x $y [lmap sink $group { lindex $sink 0 }]]
    [lindex $branch 0] connect $output
    incr index
  }
  lappend gate_inputs [sink_of [$gate findITerm CLK]]
  lappend ::clock_levels(gate) [$gate getName]
}

# UNGATED REGISTERS AND SRAM CLOCK PINS
set leaves [buffer_groups leaf $leaf_master core_clk_leaf $ungated $leaf_sinks $leaf_span]
set index 0
foreach group [split_sinks $leaves $branch_leaves $branch_span] {
  lassign [centroid $group] x y
  set branch [clock_buffer branch $buffer_master core_clk_branch$index $x $y [lmap sink $group { lindex $sink 0 }]]
  lappend gate_inputs [clock_buffer gate $stand_master core_clk_stand_in$index $x $y [list [lindex $branch 0]]]
  incr index
}
puts "clock_tree: [llength $gate_inputs] gates and stand-ins"

# DISTRIBUTION
set seconds [buffer_groups second $buffer_master core_clk_second $gate_inputs $second_fanout $second_span]
set firsts [buffer_groups first $buffer_master core_clk_first $seconds $first_fanout $first_span]
puts "clock_tree: [llength $seconds] second-level and [llength $firsts] first-level buffers"

# ARMS AND PIN BUFFER
# The arms stand at the A/B gap on S23, where the clock turns north, south and east, and each
# drives at most two first-level buffers. The pin buffer at the west edge drives the arms.
set pin_box [[$block findBTerm core_clk] getBBox]
set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
set sram_a [lindex [macro_instances sky130_sram_2kbyte_1rw1r_32x512_8 {^u_lane2\..*u_ram_a\.}] 0]
set sram_b [lindex [macro_instances sky130_sram_2kbyte_1rw1r_32x512_8 {^u_lane2\..*u_ram_b\.}] 0]
set gap_x [expr { ([[$sram_a getBBox] xMax] + [[$sram_b getBBox] xMin]) / 2 }]
set arms {}
foreach group [split_sinks $firsts $arm_fanout $arm_span] {
  lappend arms [clock_buffer arm $buffer_master core_clk_arm[llength $arms] $gap_x $pin_y \
    [lmap sink $group { lindex $sink 0 }]]
}
set edge_x [expr { round(20 * $dbu) }]
set pin_buffer [clock_buffer pin $buffer_master core_clk_pin $edge_x $pin_y [lmap sink $arms { lindex $sink 0 }]]
[lindex $pin_buffer 0] connect $pin_net
puts "clock_tree: [llength $arms] arms"

# The test muxes at the roots of the other trees take core_clk in shift mode only.
set test_buffer [clock_buffer test sky130_fd_sc_hd__clkbuf_8 core_clk_test $edge_x $pin_y $mux_inputs]
[lindex $test_buffer 0] connect $pin_net

# BALANCING
# Level by level from the leaves up, each cell is sized so that the mean arrival below it,
# counted from its input, comes close to the level's target. The target is the 90th
# percentile of what each cell reaches at its fastest size, so that a few heavily loaded
# cells do not slow the whole tree. Leaves keep sizes whose slew suits a register clock pin.
set_propagated_clock [get_clocks core_clk]

# Database names keep the netlist's escapes, which the pin search reads as literal brackets.
proc sta_pin { inst term } {
  return [get_pins "[$inst getName]/$term"]
}

proc output_term { inst } {
  return [expr { [$inst findITerm X] eq "NULL" ? "GCLK" : "X" }]
}

proc input_term { inst } {
  return [expr { [$inst findITerm A] eq "NULL" ? "CLK" : "A" }]
}

# Mean over the loads of their arrival plus the delay below them, less the input arrival
proc arrival_below { inst } {
  global below
  set sum 0.0
  set count 0
  foreach load [net_loads [[$inst findITerm [output_term $inst]] getNet]] {
    set load_inst [$load getInst]
    set arrival [get_property [sta_pin $load_inst [[$load getMTerm] getName]] arrival_max_rise]
    set delay_below [expr { [dict exists $below [$load_inst getName]] ? [dict get $below [$load_inst getName]] : 0.0 }]
    set sum [expr { $sum + $arrival + $delay_below }]
    incr count
  }
  set input [get_property [sta_pin $inst [input_term $inst]] arrival_max_rise]
  return [expr { $sum / $count - $input }]
}

# A swap in the database keeps each corner's own Liberty cell, which replace_cell with a cell
# from one library would not. It also drops the estimated wires of the net that the cell loads,
# so the estimate is renewed before each level is judged.
proc resize { inst size } {
  $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$size]
  sta::find_timing_cmd 0
}

set ::below [dict create]
set buffer_sizes {clkbuf_1 clkbuf_2 clkbuf_4 clkbuf_8 clkbuf_16}
foreach {level sizes slew_limit} [list leaf {clkbuf_4 clkbuf_8 clkbuf_16} 0.22 branch $buffer_sizes 0.45 \
    gate $buffer_sizes 0.45 second $buffer_sizes 0.45 first $buffer_sizes 0.45 arm $buffer_sizes 0.45] {
  estimate_parasitics -placement
  set options [dict create]
  set fastest {}
  foreach name $::clock_levels($level) {
    set inst [$block findInst $name]
    set cell_sizes [expr { [string match *sdlclkp* [[$inst getMaster] getName]] ? {sdlclkp_1 sdlclkp_2 sdlclkp_4} : $sizes }]
    set choices {}
    foreach size $cell_sizes {
      resize $inst $size
      if { [get_property [sta_pin $inst [output_term $inst]] slew_max] <= $slew_limit || $size eq [lindex $cell_sizes end] } {
        lappend choices [list $size [arrival_below $inst]]
      }
    }
    dict set options $name $choices
    lappend fastest [tcl::mathfunc::min {*}[lmap choice $choices { lindex $choice 1 }]]
  }
  set sorted [lsort -real $fastest]
  set target [lindex $sorted [expr { int(0.9 * ([llength $sorted] - 1)) }]]
  dict for {name choices} $options {
    set errors [lmap choice $choices { list [lindex $choice 0] [expr { abs([lindex $choice 1] - $target) }] }]
    resize [$block findInst $name] [lindex [lsort -real -index 1 $errors] 0 0]
  }
  estimate_parasitics -placement
  foreach name $::clock_levels($level) {
    dict set ::below $name [arrival_below [$block findInst $name]]
  }
  puts [format "clock_tree: %-6s %4d cells, target %.3f ns below the input" $level [llength $::clock_levels($level)] $target]
}
unset_propagated_clock [get_clocks core_clk]

# OTHER CLOCKS
# With a list of nets the tree builder builds only those, so every net of the camera and host
# trees is named: the mux outputs and the gated nets below them.
set tree_nets {}
set pending {}
foreach port {cam_pclk0 cam_pclk1 cam_pclk2 cam_pclk3 apb_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set registers 0
  foreach iterm [net_loads $net] {
    switch -glob [[[$iterm getInst] getMaster] getName] {
      *__sdlclkp_* { lappend pending [[[$iterm getInst] findITerm GCLK] getNet] }
      *__mux2_*    { lappend pending [[[$iterm getInst] findITerm X] getNet] }
      default      { incr registers }
    }
  }
  if { $registers > 0 } {
    lappend tree_nets [$net getName]
  }
}
puts "clock_tree: tree builder nets $tree_nets"
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
