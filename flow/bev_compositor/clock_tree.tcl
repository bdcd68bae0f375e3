source $::env(BLOCK_DIR)/setup.tcl

# HELPERS
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
# Input capacitance of a pin, the larger over the loaded corners
proc pin_cap { iterm } {
  set master [[$iterm getInst] getMaster]
  set cap 0.0
  foreach lib_pin [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]] {
    set cap [expr { max($cap, [get_property $lib_pin capacitance]) }]
  }
  return $cap
}

proc sink_of { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $iterm $x $y [pin_cap $iterm]]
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

# Free columns of an SRAM row, in um: west of, between and east of its SRAMs
proc free_columns { row } {
  set spans [lsort -integer -index 0 $::macro_spans($row)]
  set columns {}
  set from [lindex $::core_x 0]
  foreach span $spans {
    lappend columns [list [expr { $from / double($::dbu) }] [expr { [lindex $span 0] / double($::dbu) }]]
    set from [lindex $span 1]
  }
  lappend columns [list [expr { $from / double($::dbu) }] [expr { [lindex $::core_x 1] / double($::dbu) }]]
  return $columns
}

# Extra wire, in um, for a net with the box x0 x1 y0 y1 (um) that must go round SRAMs: across
# a row from below to above with no free column in its x range, twice the distance to the
# nearest one; within a row's band across one of its SRAMs, twice the distance to the nearer
# edge of the row. The largest over the rows counts.
proc detour { x0 x1 y0 y1 } {
  set extra 0.0
  foreach row $::macro_rows {
    set bottom [expr { [lindex $row 0] / double($::dbu) }]
    set top [expr { [lindex $row 1] / double($::dbu) }]
    if { $y0 < $bottom && $y1 > $top } {
      set nearest 1e9
      foreach column [free_columns $row] {
        lassign $column from to
        if { $x1 >= $from && $x0 <= $to } {
          set nearest 0.0
          break
        }
        set nearest [expr { min($nearest, $x1 < $from ? $from - $x1 : $x0 - $to) }]
      }
      set extra [expr { max($extra, 2 * $nearest) }]
    } elseif { $y0 >= $bottom && $y1 <= $top } {
      foreach span $::macro_spans($row) {
        set from [expr { [lindex $span 0] / double($::dbu) }]
        set to [expr { [lindex $span 1] / double($::dbu) }]
        if { $x0 < $from && $x1 > $to } {
          set extra [expr { max($extra, 2 * min($y0 - $bottom, $top - $y1)) }]
        }
      }
    }
  }
  return $extra
}

# Estimated capacitance of a net from a driver at the centroid to the sinks, in pF. The wire
# is the larger of the half perimeter and the usual Steiner estimate for scattered points,
# with the detour round SRAMs, times the level's wire factor: the largest ratio of extracted
# to estimated wire that run 11 showed on that level's nets (specification, Clock tree).
set ::wire_factor 1.0
proc group_cap { sinks } {
  set xs [lmap sink $sinks { expr { [lindex $sink 1] / 1000.0 } }]
  set ys [lmap sink $sinks { expr { [lindex $sink 2] / 1000.0 } }]
  set width  [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set count [llength $sinks]
  set wire [expr { max($width + $height, 0.8 * sqrt($count * max($width, 10.0) * max($height, 10.0))) }]
  set wire [expr { $wire + [detour [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] }]
  set pins 0.0
  foreach sink $sinks {
    set pins [expr { $pins + [lindex $sink 3] }]
  }
  return [expr { $pins + $wire * $::wire_cap * $::wire_factor }]
}

# Channel of a point: the band between two SRAM rows, a gap inside a row (west of its first
# SRAM, or between two of them), or the east column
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
      set gap 0
      foreach edge $::macro_edges($row) {
        if { $x >= $edge } {
          incr gap
        }
      }
      return row${band}_$gap
    }
  }
  return band$band
}

# Recursive bisection at the median of the longer side, until a group's estimated net fits
# max_cap and, where given, spans at most max_span um each way. Groups of channel_span um or
# less (500 unless given) are first split by channel, since a short net that crosses an SRAM
# row has no tracks to do it.
proc split_sinks { sinks max_cap { max_span 0 } { channel_span 500 } } {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width  [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($::dbu) }]
  set height [expr { ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu) }]
  if { $width <= $channel_span && $height <= $channel_span } {
    set channels [dict create]
    foreach sink $sinks {
      dict lappend channels [channel_of [lindex $sink 1] [lindex $sink 2]] $sink
    }
    if { [dict size $channels] > 1 } {
      set groups {}
      dict for {channel members} $channels {
        set groups [concat $groups [split_sinks $members $max_cap $max_span $channel_span]]
      }
      return $groups
    }
  }
  set fits [expr { [group_cap $sinks] <= $max_cap }]
  if { $max_span > 0 && ($width > $max_span || $height > $max_span) } {
    set fits 0
  }
  if { $fits || [llength $sinks] == 1 } {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr { $width >= $height ? 1 : 2 }] $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $max_cap $max_span $channel_span] \
    [split_sinks [lrange $sorted $half end] $max_cap $max_span $channel_span]]
}

proc output_term { inst } {
  foreach term {X Y GCLK} {
    if { [$inst findITerm $term] ne "NULL" } {
      return $term
    }
  }
}

proc input_term { inst } {
  return [expr { [$inst findITerm A] eq "NULL" ? "CLK" : "A" }]
}

# Compact groups for the upper levels: k-means on position, with the smallest k whose groups
# all fit max_cap. Seeds are spread by taking the farthest remaining sink each time.
proc cluster_sinks { sinks max_cap } {
  set count [llength $sinks]
  set total [group_cap $sinks]
  for { set k [expr { max(1, int(ceil($total / $max_cap))) }] } { $k < $count } { incr k } {
    set centers [list [lrange [lindex $sinks 0] 1 2]]
    while { [llength $centers] < $k } {
      set best {}
      set best_distance -1
      foreach sink $sinks {
        set nearest 1e18
        foreach center $centers {
          set distance [expr { abs([lindex $sink 1] - [lindex $center 0]) + abs([lindex $sink 2] - [lindex $center 1]) }]
          set nearest [expr { min($nearest, $distance) }]
        }
        if { $nearest > $best_distance } {
          set best_distance $nearest
          set best [lrange $sink 1 2]
        }
      }
      lappend centers $best
    }
    for { set iteration 0 } { $iteration < 20 } { incr iteration } {
      set groups [lrepeat $k {}]
      foreach sink $sinks {
        set nearest 1e18
        set index 0
        for { set i 0 } { $i < $k } { incr i } {
          set center [lindex $centers $i]
          set distance [expr { abs([lindex $sink 1] - [lindex $center 0]) + abs([lindex $sink 2] - [lindex $center 1]) }]
          if { $distance < $nearest } {
            set nearest $distance
            set index $i
          }
        }
        lset groups $index [concat [lindex $groups $index] [list $sink]]
      }
      set groups [lsearch -all -inline -not -exact $groups {}]
      set k [llength $groups]
      set centers [lmap group $groups { centroid $group }]
    }
    set fits 1
    foreach group $groups {
      if { [group_cap $group] > $max_cap } {
        set fits 0
        break
      }
    }
    if { $fits } {
      return $groups
    }
  }
  return [lmap sink $sinks { list $sink }]
}

# A clock cell at x y driving loads, with its input left open; returns the input as a sink
proc clock_cell { level master_name name x y loads } {
  lappend ::clock_levels($level) $name
  set block [ord::get_db_block]
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$cell findITerm [output_term $cell]] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  return [sink_of [$cell findITerm A]]
}

# One cell for each group of sinks, at the group's centroid; returns their inputs. The level's
# wire factor holds while its groups are formed.
proc drive_groups { level master_name prefix sinks max_cap grouping { factor 1.0 } { channel_span 500 } } {
  set inputs {}
  set largest 0.0
  set ::wire_factor $factor
  set groups [expr { $grouping eq "compact" ? [cluster_sinks $sinks $max_cap] : [split_sinks $sinks $max_cap 0 $channel_span] }]
  foreach group $groups {
    lassign [centroid $group] x y
    lappend inputs [clock_cell $level $master_name $prefix[llength $inputs] $x $y \
      [lmap sink $group { lindex $sink 0 }]]
    set largest [expr { max($largest, [group_cap $group]) }]
  }
  set ::wire_factor 1.0
  puts [format "clock_tree: %-12s %4d cells, nets up to %.3f pF estimated" $level [llength $inputs] $largest]
  return $inputs
}

# Estimated capacitance of the net that a tree cell drives, with the given wire factor
proc driven_cap { inst factor } {
  set output [$inst findITerm [output_term $inst]]
  set sinks [concat [list [sink_of $output]] [lmap iterm [net_loads [$output getNet]] { sink_of $iterm }]]
  set ::wire_factor $factor
  set cap [group_cap $sinks]
  set ::wire_factor 1.0
  return $cap
}

# Wire sharing between a level and the level below. A cell of the level whose net is over its
# cap pulls its farthest load cell toward itself, 25 um at a time, while that cell's own net
# stays within the lower level's cap; then the next farthest. A lone far cluster hangs below a
# chain of cells with one load each, which all stand at the cluster, so the whole distance
# fell on the top net of the chain (run 11 attempt V1: a tap net of 1,963 um up the west
# margin to a zone of lane 0's row, 0.460 pF estimated).
proc share_wire { level cap factor lower_cap lower_factor } {
  set block [ord::get_db_block]
  set step [expr { round(25 * $::dbu) }]
  foreach name $::clock_levels($level) {
    set inst [$block findInst $name]
    lassign [$inst getLocation] px py
    set fixed {}
    while { [driven_cap $inst $factor] > $cap } {
      set farthest ""
      set farthest_distance 0
      foreach iterm [net_loads [[$inst findITerm [output_term $inst]] getNet]] {
        set load [$iterm getInst]
        if { [lsearch -exact $fixed [$load getName]] >= 0 } continue
        lassign [$load getLocation] x y
        set distance [expr { abs($x - $px) + abs($y - $py) }]
        if { $distance > $farthest_distance } {
          set farthest $load
          set farthest_distance $distance
        }
      }
      if { $farthest eq "" || $farthest_distance <= $step } break
      lassign [$farthest getLocation] x y
      set fraction [expr { double($step) / $farthest_distance }]
      $farthest setLocation [expr { round($x + ($px - $x) * $fraction) }] [expr { round($y + ($py - $y) * $fraction) }]
      if { [driven_cap $farthest $lower_factor] > $lower_cap } {
        $farthest setLocation $x $y
        lappend fixed [$farthest getName]
      }
    }
    puts [format "clock_tree: %s net %.3f pF estimated after sharing" $name [driven_cap $inst $factor]]
  }
}

# A clkbuf_16 repeater for a tap or spine whose net is still over its cap once the wire is
# shared, halfway between the cell and its loads' centroid and out of any SRAM; it takes all
# the cell's loads. In attempt V4 on run 11's placement, a tap on the trunk drove one spine
# 1,214 um north across two SRAM rows, 0.539 pF estimated with the detour.
proc add_repeater { inst } {
  set block [ord::get_db_block]
  set output [$inst findITerm [output_term $inst]]
  set loads [net_loads [$output getNet]]
  lassign [$inst getLocation] x0 y0
  lassign [centroid [lmap iterm $loads { sink_of $iterm }]] x1 y1
  set x [expr { ($x0 + $x1) / 2 }]
  set y [expr { ($y0 + $y1) / 2 }]
  foreach row $::macro_rows {
    if { $y <= [lindex $row 0] || $y >= [lindex $row 1] } continue
    foreach span $::macro_spans($row) {
      lassign $span from to
      if { $x > $from && $x < $to } {
        set x [expr { $x - $from < $to - $x ? $from - round(5 * $::dbu) : $to + round(5 * $::dbu) }]
      }
    }
  }
  set name core_clk_repeater[llength $::clock_levels(repeater)]
  clock_cell repeater sky130_fd_sc_hd__clkbuf_16 $name $x $y $loads
  [[$block findInst $name] findITerm A] connect [$output getNet]
  return $name
}

proc sta_pin { inst term } {
  return [get_pins "[$inst getName]/$term"]
}

# Latest sink arrival below every tree cell, from one pass over the sinks. A leaf that clocks
# an SRAM counts its arrival sram_lead later than it is, so that balancing leaves it that much
# early.
proc latest_below {} {
  set latest [dict create]
  dict for {leaf pins} $::leaf_sinks {
    set arrival 0.0
    foreach pin $pins {
      set arrival [expr { max($arrival, [get_property $pin arrival_max_rise]) }]
    }
    if { [dict exists $::sram_leaves $leaf] } {
      set arrival [expr { $arrival + $::sram_lead }]
    }
    set name $leaf
    while { 1 } {
      if { [dict exists $latest $name] && [dict get $latest $name] >= $arrival } break
      dict set latest $name $arrival
      if { ![dict exists $::tree_parent $name] } break
      set name [dict get $::tree_parent $name]
    }
  }
  return $latest
}

set block [ord::get_db_block]
set dbu $::dbu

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
  lappend ::macro_edges([list [$box yMin] [$box yMax]]) [$box xMax]
  lappend ::macro_spans([list [$box yMin] [$box yMax]]) [list [$box xMin] [$box xMax]]
}
set ::core_x [list [[$block getCoreArea] xMin] [[$block getCoreArea] xMax]]
set ::macro_rows [lsort -integer -index 0 $::macro_rows]

# SINKS HELD FOR THE CORE TREE
# The tree builder's long-wire repair takes every clock net that it finds, and on an unbuilt
# core_clk net it put in 185 buffers. Until clock.tcl builds the core tree, its sinks hang on
# a net that no pin drives, and the pin drives only the test buffer. The test muxes at the
# roots of the camera and host trees take core_clk in shift mode only, and stand by their
# lanes, so the repair puts repeaters on the test buffer's net (7 on run 9's).
set pin_net [[$block findBTerm core_clk] getNet]
set held_net [odb::dbNet_create $block core_clk_held]
set mux_inputs {}
foreach iterm [net_loads $pin_net] {
  if { [string match *__mux2_* [[[$iterm getInst] getMaster] getName]] } {
    lappend mux_inputs $iterm
  } else {
    $iterm disconnect
    $iterm connect $held_net
  }
}
set pin_box [[$block findBTerm core_clk] getBBox]
set test_buffer [clock_cell test sky130_fd_sc_hd__clkbuf_8 core_clk_test [expr { round(20 * $dbu) }] \
  [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }] $mux_inputs]
[lindex $test_buffer 0] connect $pin_net

# CORE CLOCK TREE
# The core_clk tree is built here from the registers up, and the tree builder builds only the
# camera and host trees. Every core_clk sink sits below the same chain of cells:
#   pin inverter, tap inverter, spine inverter, arm inverter, zone buffer, distribution
#   buffer, leaf
# A leaf is a clock gate or a clone of it beside its own cluster of registers, or a clock
# buffer for ungated registers and SRAM clock pins. Each level's groups are split until the
# estimated net capacitance fits the level's cap, so that every clock pin meets the slew limit
# at ss without repair after routing.
# The flow clones clock inverters after this script and before the tree builder, which
# would take the trunk and arms apart, so clock.tcl builds the tree after the tree builder.
proc build_core_clock_tree {} {
  set block [ord::get_db_block]
  set dbu $::dbu

  set leaf_master     sky130_fd_sc_hd__clkbuf_8
  set buffer_master   sky130_fd_sc_hd__clkbuf_16
  set inverter_master sky130_fd_sc_hd__clkinv_16
  set leaf_cap     0.04   ;# pF, about 0.22 ns of slew at ss for sdlclkp_4
  set leaf_span    100    ;# um
  # Caps on each level's estimated net. By the kit's Liberty at ss, clkbuf_16 reaches 0.45 ns
  # of slew at about 0.29 pF and clkinv_16 (falling output) at about 0.41 pF. Run 11's zone
  # nets, capped at 0.30 pF of plain estimate, extracted at up to 0.383 pF and 0.605 ns, and
  # its arm nets, capped at 0.40 pF, at up to 0.457 pF and 0.502 ns. So the caps of the zones
  # and of every level above them are extracted capacitance, reached through the level's wire
  # factor, the largest ratio of extracted to estimated wire on run 11's nets of that level
  # with the detour round SRAMs estimated: zones 1.36, arms 1.28, spines 1.06, taps 1.37. A
  # zone never spans two channels: run 11's zone21 net went round an SRAM on met1 and met2 and
  # reached 0.622 ns with 0.313 pF (specification, Clock tree).
  set buffer_cap   0.24   ;# distribution
  set zone_cap     0.27   ;# extracted, with zone_factor
  set zone_factor  1.35
  set arm_cap      0.40   ;# extracted, with arm_factor, and for spines after wire sharing
  set arm_factor   1.3
  set spine_cap    0.45
  set tap_cap      0.30
  set tap_factor   1.4    ;# for the tap nets once the taps stand on the trunk
  # Run 11's trunk, 1,281 um of straight met3, extracted at 0.281 pF against 0.40 pF estimated:
  # its wire at 0.58 times the estimate.
  set pin_cap      0.40   ;# the pin inverter's trunk, extracted, with trunk_factor
  set trunk_factor 0.75
  # The flow's placement estimate of met3. Run 9's extracted clock nets at ss carry 0.14 to
  # 0.20 fF/um, so the caps leave a margin for the routed wire.
  set ::wire_cap 0.215e-3 ;# pF/um

  # SINKS OF THE CORE CLOCK PIN
  set pin_net [[$block findBTerm core_clk] getNet]
  set held_net [$block findNet core_clk_held]
  set gates {}
  set ungated {}
  foreach iterm [net_loads $held_net] {
    switch -glob [[[$iterm getInst] getMaster] getName] {
      *__sdlclkp_* { lappend gates [$iterm getInst] }
      default      { lappend ungated [sink_of $iterm] }
    }
  }
  puts "clock_tree: core_clk has [llength $gates] clock gates and [llength $ungated] ungated sinks"

  # GATES AND THEIR CLONES
  # A gate whose registers spread wider than one leaf is cloned: each clone takes the same
  # enable, test enable and clock, stands at its own cluster and drives it directly, so no
  # branch or leaf buffer follows a gate. The first cluster keeps the gate itself.
  set leaf_inputs {}
  set clones 0
  foreach gate $gates {
    set output [[$gate findITerm GCLK] getNet]
    set name [regsub -all {[^A-Za-z0-9_]} [$gate getName] _]
    set clusters [split_sinks [lmap iterm [net_loads $output] { sink_of $iterm }] $leaf_cap $leaf_span]
    lassign [centroid [lindex $clusters 0]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    lappend ::clock_levels(leaf) [$gate getName]
    lappend leaf_inputs [sink_of [$gate findITerm CLK]]
    set index 0
    foreach cluster [lrange $clusters 1 end] {
      lassign [centroid $cluster] x y
      set clone [odb::dbInst_create $block [$gate getMaster] ${name}_clone$index]
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      foreach term {CLK GATE SCE} {
        [$clone findITerm $term] connect [[$gate findITerm $term] getNet]
      }
      set clone_net [odb::dbNet_create $block ${name}_clone${index}_net]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $cluster {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $clone_net
      }
      lappend ::clock_levels(leaf) [$clone getName]
      lappend leaf_inputs [sink_of [$clone findITerm CLK]]
      incr index
      incr clones
    }
  }
  puts "clock_tree: [llength $gates] gates and $clones clones"

  # UNGATED REGISTERS AND SRAM CLOCK PINS
  foreach group [split_sinks $ungated $leaf_cap $leaf_span] {
    lassign [centroid $group] x y
    lappend leaf_inputs [clock_cell leaf $leaf_master core_clk_leaf[llength $leaf_inputs] $x $y \
      [lmap sink $group { lindex $sink 0 }]]
  }
  puts "clock_tree: [llength $::clock_levels(leaf)] leaves"

  # DISTRIBUTION
  # The zone and distribution buffers fan the tree out near the leaves, where a level has many
  # loads and clkbuf_16 keeps each input at 7.5 fF. The arms and spines above them carry long
  # wires to a few loads each, so they are clock inverters, which take about half the delay of
  # a clock buffer at the same load. Their groups are made compact by k-means, since a
  # bisection by count pairs cells that lie far apart.
  set distribution [drive_groups distribution $buffer_master core_clk_distribution $leaf_inputs $buffer_cap bisection]
  set zones [drive_groups zone $buffer_master core_clk_zone $distribution $zone_cap bisection \
    $zone_factor 1e9]
  set arms [drive_groups arm $inverter_master core_clk_arm $zones $arm_cap compact $arm_factor]
  set spines [drive_groups spine $inverter_master core_clk_spine $arms $spine_cap compact]
  set upper_levels {distribution zone arm spine}

  # TRUNK
  # The pin inverter drives a trunk east along S23, and each spine hangs on it from a tap
  # inverter on the trunk at the spine's own x. Taps at the centroid of their spines put up to
  # 0.62 pF on the pin inverter's net, where the trunk takes 0.48 pF. The four inversions of
  # pin, tap, spine and arm give each leaf the pin's own edge.
  set pin_box [[$block findBTerm core_clk] getBBox]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
  set edge_x [expr { round(20 * $dbu) }]
  drive_groups tap $inverter_master core_clk_tap $spines $tap_cap compact
  foreach name $::clock_levels(tap) {
    set tap [$block findInst $name]
    $tap setLocation [lindex [$tap getLocation] 0] $pin_y
  }
  # The trunk ends where its net reaches the pin cap: a tap east of that end moves west to it,
  # and its own net carries the rest of the way to its spines.
  set trunk_end [tcl::mathfunc::max {*}[lmap name $::clock_levels(tap) { lindex [[$block findInst $name] getLocation] 0 }]]
  set ::wire_factor $trunk_factor
  while { 1 } {
    set trunk [list [list {} $edge_x $pin_y 0.0]]
    foreach name $::clock_levels(tap) {
      set tap [$block findInst $name]
      set x [expr { min([lindex [$tap getLocation] 0], $trunk_end) }]
      lappend trunk [list {} $x $pin_y [pin_cap [$tap findITerm A]]]
    }
    if { [group_cap $trunk] <= $pin_cap || $trunk_end <= $edge_x } break
    set trunk_end [expr { $trunk_end - round(25 * $dbu) }]
  }
  set ::wire_factor $tap_factor
  foreach name $::clock_levels(tap) {
    set tap [$block findInst $name]
    $tap setLocation [expr { min([lindex [$tap getLocation] 0], $trunk_end) }] $pin_y
  }
  set largest 0.0
  foreach name $::clock_levels(tap) {
    set output [[$block findInst $name] findITerm Y]
    set net_sinks [concat [list [sink_of $output]] [lmap iterm [net_loads [$output getNet]] { sink_of $iterm }]]
    set largest [expr { max($largest, [group_cap $net_sinks]) }]
  }
  set ::wire_factor 1.0
  puts [format "clock_tree: trunk ends at x %.0f um, tap nets up to %.3f pF estimated" \
    [expr { $trunk_end / double($dbu) }] $largest]
  # wire sharing, top-down; zones stay in their channels
  share_wire tap 0.40 $tap_factor 0.40 $arm_factor
  share_wire spine 0.40 $arm_factor 0.40 $arm_factor
  set ::clock_levels(repeater) {}
  foreach {level factor} [list tap $tap_factor spine $arm_factor] {
    foreach name $::clock_levels($level) {
      set inst [$block findInst $name]
      if { [driven_cap $inst $factor] <= 0.40 } continue
      set repeater [add_repeater $inst]
      puts [format "clock_tree: %s net over its cap, a repeater: %.3f and %.3f pF estimated" $name \
        [driven_cap $inst $factor] [driven_cap [$block findInst $repeater] $factor]]
    }
  }
  set taps [lmap name $::clock_levels(tap) { sink_of [[$block findInst $name] findITerm A] }]
  set pin_cell [clock_cell pin $inverter_master core_clk_pin $edge_x $pin_y [lmap tap $taps { lindex $tap 0 }]]
  [lindex $pin_cell 0] connect $pin_net
  set trunk [concat $taps [list [sink_of [[$block findInst core_clk_pin] findITerm Y]]]]
  set ::wire_factor $trunk_factor
  puts [format "clock_tree: pin inverter drives %d taps, %.3f pF estimated" [llength $taps] [group_cap $trunk]]
  set ::wire_factor 1.0

  odb::dbNet_destroy $held_net
  detailed_placement

  # BALANCING
  # Top-down, a cell below the pin inverter whose latest sink comes early against the latest
  # sink of the whole tree gets one delay cell in front of its input, chosen so that its latest
  # sink comes as close as it can without going past. The latest branch gets none, and a delay cell drives one
  # input only, so its own slew stays small. Cells are tried a level at a time, all cells of the
  # level at once, because a new cell or a swap drops the estimated wire of the nets that it
  # touches and only a full estimate restores it. What a level leaves is taken by the level below.
  set_propagated_clock [get_clocks core_clk]
  set delay_sizes {clkbuf_2 clkdlybuf4s15_2 clkdlybuf4s18_2 clkdlybuf4s25_2 clkdlybuf4s50_2}
  set delay_floor 0.05      ;# ns, no delay cell for less
  # The alpha SRAM's read is a half-cycle path (it launches on the falling edge), and in run 11
  # it missed setup by 0.018 ns at ss behind 0.92 ns of balancing cells on the SRAM's branch,
  # while every path into an SRAM had 4.3 ns of setup slack or more. SRAM clock pins are kept
  # 0.2 ns early, within the 0.7 ns skew target.
  set ::sram_lead 0.2
  set ::sram_leaves [dict create]

  # Tree cells below the pin inverter, with their parents and the sink pins of each leaf
  set ::tree_parent [dict create]
  set ::leaf_sinks [dict create]
  foreach level [concat tap repeater $upper_levels leaf] {
    foreach name $::clock_levels($level) {
      set inst [$block findInst $name]
      set driver [[[$inst findITerm [input_term $inst]] getNet] getFirstOutput]
      dict set ::tree_parent $name [[$driver getInst] getName]
      if { $level eq "leaf" } {
        set loads [net_loads [[$inst findITerm [output_term $inst]] getNet]]
        dict set ::leaf_sinks $name [lmap iterm $loads { sta_pin [$iterm getInst] [[$iterm getMTerm] getName] }]
        foreach iterm $loads {
          if { [[[$iterm getInst] getMaster] isBlock] } {
            dict set ::sram_leaves $name 1
          }
        }
      }
    }
  }

  set index 0
  foreach level [concat tap [lreverse $upper_levels] leaf] {
    estimate_parasitics -placement
    set baseline [latest_below]
    set target [dict get $baseline core_clk_pin]
    set early {}
    foreach name $::clock_levels($level) {
      if { $target - [dict get $baseline $name] > $delay_floor } {
        lappend early $name
      }
    }
    if { [llength $early] == 0 } continue

    # one delay cell in front of each early cell, beside it
    set delays [dict create]
    foreach name $early {
      set inst [$block findInst $name]
      set input [$inst findITerm [input_term $inst]]
      set parent_net [$input getNet]
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__[lindex $delay_sizes 0]] core_clk_delay$index]
      $delay setLocation {*}[$inst getLocation]
      $delay setPlacementStatus PLACED
      set delay_net [odb::dbNet_create $block core_clk_delay${index}_net]
      $delay_net setSigType CLOCK
      [$delay findITerm A] connect $parent_net
      [$delay findITerm X] connect $delay_net
      $input disconnect
      $input connect $delay_net
      dict set delays $name $delay
      incr index
    }

    # every size in turn
    set results [dict create]
    foreach size $delay_sizes {
      dict for {name delay} $delays {
        $delay swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$size]
      }
      estimate_parasitics -placement
      set latest [latest_below]
      dict for {name delay} $delays {
        dict lappend results $name [list $size [dict get $latest $name]]
      }
    }

    # the latest arrival that stays within the target, or none
    set inserted 0
    set short 0.0
    dict for {name delay} $delays {
      set best ""
      set best_latest [dict get $baseline $name]
      foreach result [dict get $results $name] {
        lassign $result size latest
        if { $latest <= $target + 0.01 && $latest > $best_latest } {
          set best $size
          set best_latest $latest
        }
      }
      if { $best eq "" } {
        set inst [$block findInst $name]
        set input [$inst findITerm [input_term $inst]]
        set parent_net [[$delay findITerm A] getNet]
        set delay_net [$input getNet]
        $input disconnect
        $input connect $parent_net
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $delay_net
      } else {
        $delay swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__$best]
        lappend ::clock_levels(delay) [$delay getName]
        dict set ::tree_parent $name [$delay getName]
        dict set ::tree_parent [$delay getName] [[[[$delay findITerm A] getNet] getFirstOutput] getInst] getName]
        incr inserted
      }
      set short [expr { max($short, $target - $best_latest) }]
    }
    puts [format "clock_tree: %-12s %4d early cells, %4d delay cells, up to %.3f ns short of %.3f ns" $level \
      [llength $early] $inserted $short $target]
  }
  detailed_placement
  estimate_parasitics -placement
  unset_propagated_clock [get_clocks core_clk]
}

# CLOCK PORT BUFFERS
# The placer puts a lane's clock mux up to 625 um from its clock pin (lane 3 on run 9's
# placement), and run 9's ECO had to put a clkbuf_16 by the cam_pclk0 pin for slew. In run 11
# lane 0's mux lay 150 um from its pin here, so it got no buffer, and then moved 700 um during
# the tree stage: the port net reached 0.555 ns at ss. Every camera and host clock port gets
# that buffer here, 20 um inside its pin.
foreach port {cam_pclk0 cam_pclk1 cam_pclk2 cam_pclk3 apb_clk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set loads [lmap iterm [net_loads $net] { sink_of $iterm }]
  set reach 0
  foreach load $loads {
    set reach [expr { max($reach, abs([lindex $load 1] - $pin_x) + abs([lindex $load 2] - $pin_y)) }]
  }
  set die [$block getDieArea]
  set x [expr { min(max($pin_x, [$die xMin] + 20 * $dbu), [$die xMax] - 20 * $dbu) }]
  set y [expr { min(max($pin_y, [$die yMin] + 20 * $dbu), [$die yMax] - 20 * $dbu) }]
  set buffer [clock_cell port sky130_fd_sc_hd__clkbuf_16 ${port}_buffer $x $y [lmap load $loads { lindex $load 0 }]]
  [lindex $buffer 0] connect $net
  puts [format "clock_tree: %s gets a clkbuf_16 by its pin, %.0f um from its farthest load" $port [expr { $reach / double($dbu) }]]
}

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
      *__mux2_*    -
      *__clkbuf_*  { lappend pending [[[$iterm getInst] findITerm X] getNet] }
      default      { incr registers }
    }
  }
  if { $registers > 0 } {
    lappend tree_nets [$net getName]
  }
}
puts "clock_tree: tree builder nets $tree_nets"
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$tree_nets}"
