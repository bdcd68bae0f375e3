set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS AND THEIR CLOCK TREES
# A flop's tree is the port or the test clock mux that its clock comes from, through
# buffers and clock gates.
proc net_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list inst $iterm]
    }
  }
  return {}
}

proc clock_tree_root { net } {
  global tree_roots
  set start $net
  while { ![info exists tree_roots($net)] } {
    lassign [net_driver $net] kind driver
    if { $kind == "port" } {
      set tree_roots($net) $driver
      break
    }
    if { $kind != "inst" } {
      set tree_roots($net) "undriven [$net getName]"
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        lappend inputs $iterm
      }
    }
    set clock_input [$inst findITerm CLK]
    if { [regexp {__mux2} [[$inst getMaster] getName]] } {
      set tree_roots($net) [$inst getName]
      break
    } elseif { $clock_input != "NULL" } {
      set net [$clock_input getNet]
    } elseif { [llength $inputs] == 1 } {
      set net [[lindex $inputs 0] getNet]
    } else {
      set tree_roots($net) "logic [$inst getName]"
      break
    }
  }
  set tree_roots($start) $tree_roots($net)
  return $tree_roots($start)
}

set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
if { [llength $flops] == 0 } {
  utl::error FLW 911 "No scan flops to stitch."
}

# ORDER BY LOCATION
# The flops of each clock tree are taken along a serpentine of 100 um strips, south to north,
# and the trees one after another. The order is cut into 8 chains of equal length, so that
# a chain changes tree only where one tree's flops end.
set strip [expr { 100 * [$db getDbuPerMicron] }]
set runs [dict create]
foreach inst $flops {
  lassign [$inst getLocation] x y
  set row [expr { $y / $strip }]
  set along [expr { $row % 2 ? -$x : $x }]
  dict lappend runs [clock_tree_root [[$inst findITerm CLK] getNet]] [list $row $along $inst]
}
set order {}
foreach root [lsort [dict keys $runs]] {
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $runs $root]]] {
    lappend order [lindex $entry 2]
  }
  puts "Scan flops on the tree of $root: [llength [dict get $runs $root]]"
}

set chain_count 8
set chains {}
set length [expr { ([llength $order] + $chain_count - 1) / $chain_count }]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members [lrange $order [expr { $chain * $length }] [expr { ($chain + 1) * $length - 1 }]]
  # A chain must not end on the first stage of a synchronizer.
  set last [expr { [llength $members] - 1 }]
  for { set index $last } { $index > 0 && [regexp {stage1} [[lindex $members $index] getName]] } { incr index -1 } { }
  if { $index != $last } {
    set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
  }
  lappend chains $members
}

# STITCHING
set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set scan_enable [[$block findBTerm scan_en] getNet]
set lockups 0

proc output_net { inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous {}
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SCE] connect $scan_enable
    if { $previous != {} } {
      set from_clock [[$previous findITerm CLK] getNet]
      if { [clock_tree_root $from_clock] != [clock_tree_root [[$inst findITerm CLK] getNet]] } {
        # Lockup latch: transparent while the launching clock is low, so that the shifted bit
        # holds for half a cycle past the launching edge into the next tree.
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
        lassign [$previous getLocation] x1 y1
        lassign [$inst getLocation] x2 y2
        $latch setLocation [expr { ($x1 + $x2) / 2 }] [expr { ($y1 + $y2) / 2 }]
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $previous_net
        [$latch findITerm GATE_N] connect $from_clock
        set previous_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
        [$latch findITerm Q] connect $previous_net
        incr lockups
      }
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $inst]
    set previous $inst
  }

  # The scan output port was tied low before stitching; a buffer drives it from the last flop.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$tie getITerms] {
        if { [$other isOutputSignal] && [$other getNet] != "NULL" } {
          set used 1
        }
      }
      if { !$used } {
        odb::dbInst_destroy $tie
      }
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  $buffer setLocation {*}[$previous getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous_net
  [$buffer findITerm X] connect $port_net
  puts "Scan chain $chain: [llength [lindex $chains $chain]] flops, from [[lindex [lindex $chains $chain] 0] getName] to [$previous getName]"
}
puts "Scan lockup latches: $lockups"

# SCAN ENABLE TREE
# The enable reaches every scan flop. Left to repair, its net became a chain of some 80
# buffers (29 ns), so it is buffered here in groups along the chains: 32 flops a buffer,
# then 16 of those a buffer.
set enables {}
foreach members $chains {
  foreach inst $members {
    lappend enables [$inst findITerm SCE]
  }
}
set leaves [buffer_load_groups $scan_enable $enables 32 sky130_fd_sc_hd__buf_4 scan_enable_leaf]
set branches [buffer_load_groups $scan_enable $leaves 16 sky130_fd_sc_hd__buf_8 scan_enable_branch]
puts "Scan enable tree: [llength $branches] branch and [llength $leaves] leaf buffers"

global_connect
