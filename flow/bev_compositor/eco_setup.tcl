# Setup repair of the ECO: long buffer chains on late paths, sourced by eco.tcl.
#
# On run 13's routed block every path that missed setup in func at ss was mostly buffers:
# unit 1's seam stage to its weight register ran through 28 buffers (9.3 ns of 12.3 ns of
# data), the alpha store's read data 20 (5.5 ns) and the reciprocal's big sum 16 (5.5 ns).
# The placement resizer, the long-net repeaters of global routing and the ECO's own splits each
# added buffers to the same nets, and the repeaters followed a routed wire that wandered (unit
# 1's select net went east to x = 2,355 um and back on its way from x = 1,936 to x = 1,409).
# The kit's met3 and met4 wires add only a few picoseconds of RC over 500 um, so a buffer's
# delay at ss comes from its load, about 0.25 ns a stage, and a chain every 150 um costs three
# times what one every 500 um does. The resizer's own buffer removal stopped with a
# segmentation fault in stitchTrees on run 13's block (repair_timing -setup), so the chains are
# rebuilt here:
# - a chain is a run of two or more buffers on a path with less than the margin of setup slack
#   in func (test_mode and scan_en held at 0), each but the last driving only the next one;
# - its buffers are removed, and buf_12 repeaters go on an L-shaped line from the chain's
#   driver to its loads, the first 80 um from the driver and the others evenly after it, about
#   550 um apart, on the side of the L that crosses no macro;
# - a last buffer whose loads spread over more than 200 um stays and drives them.
# Clock nets, hold buffers (hold*), delay cells and the repeaters of a rebuilt chain are never
# part of a chain.

set ::eco_macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::eco_macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc eco_func_case { on } {
  foreach port {test_mode scan_en} {
    if { $on } {
      set_case_analysis 0 [get_ports $port]
    } else {
      unset_case_analysis [get_ports $port]
    }
  }
}

proc eco_chain_buffer { inst } {
  set master [[$inst getMaster] getName]
  if { ![string match *__buf_* $master] && ![string match *__clkbuf_* $master] } {
    return 0
  }
  # hold buffers, and repeaters of a chain that an earlier round rebuilt
  if { [string match hold* [$inst getName]] || [string match eco*_chain_* [$inst getName]] } {
    return 0
  }
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  if { $in eq "NULL" || $out eq "NULL" || [$in getSigType] eq "CLOCK" || [$out getSigType] eq "CLOCK" } {
    return 0
  }
  return 1
}

# input pins of a net, without antenna diodes
proc eco_inputs { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] eq "INPUT" && ![string match *__diode* [[[$iterm getInst] getMaster] getName]] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_iterm_xy { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc eco_sta_pin { iterm } {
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

# Chains on paths with less than margin ns of setup slack in func, each as a list of buffer
# instances from the driver's side; every buffer in at most one chain.
proc eco_find_chains { margin } {
  eco_func_case 1
  set chains {}
  set taken [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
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
    set cells [lreverse $cells]
    set run {}
    foreach inst [concat $cells NULL] {
      set member [expr { $inst ne "NULL" && [eco_chain_buffer $inst] && ![dict exists $taken [$inst getName]] }]
      if { $member } {
        lappend run $inst
      }
      # a buffer that drives more than the next cell ends its chain
      set ends [expr { !$member || [llength [eco_inputs [[$inst findITerm X] getNet]]] != 1 }]
      if { $ends && [llength $run] >= 2 } {
        lappend chains $run
        foreach buffer $run {
          dict set taken [$buffer getName] 1
        }
      }
      if { $ends } {
        set run {}
      }
    }
  }
  eco_func_case 0
  return $chains
}

proc eco_in_macro { x y } {
  set halo 15000
  foreach box $::eco_macro_boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo } {
      return 1
    }
  }
  return 0
}

# the point at distance d (dbu) along the L from (sx, sy) to (ex, ey), x first or y first
proc eco_l_point { sx sy ex ey d x_first } {
  set dx [expr { $ex - $sx }]
  set dy [expr { $ey - $sy }]
  set sign_x [expr { $dx < 0 ? -1 : 1 }]
  set sign_y [expr { $dy < 0 ? -1 : 1 }]
  if { $x_first } {
    if { $d <= abs($dx) } {
      return [list [expr { $sx + $sign_x * $d }] $sy]
    }
    return [list $ex [expr { $sy + $sign_y * ($d - abs($dx)) }]]
  }
  if { $d <= abs($dy) } {
    return [list $sx [expr { $sy + $sign_y * $d }]]
  }
  return [list [expr { $sx + $sign_x * ($d - abs($dy)) }] $ey]
}

# The buffer's input and output nets joined on a new net without wires. Their antenna diodes
# are removed: joined, they would load the driver with diodes spread along the old route (in
# the trial on run 13's block a mux2i_4 took 2.7 ns so). The router's antenna repair puts back
# what the new wires need.
set ::eco_chain_diodes 0
proc eco_join_buffer { block inst } {
  set name [$inst getName]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  set merged [odb::dbNet_create $block ${name}_joined]
  $merged setSigType [$input_net getSigType]
  foreach net [list $input_net $output_net] {
    foreach iterm [$net getITerms] {
      if { [string match *__diode* [[[$iterm getInst] getMaster] getName]] } {
        odb::dbInst_destroy [$iterm getInst]
        incr ::eco_chain_diodes
      } elseif { [$iterm getInst] ne $inst } {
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
  return $merged
}

# Rebuilds one chain; returns the number of repeaters put in, 0 where the chain stays.
proc eco_rebuffer_chain { block chain tag } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set last [lindex $chain end]
  set end_pins [eco_inputs [[$last findITerm X] getNet]]
  set xs {}
  set ys {}
  foreach iterm $end_pins {
    lassign [eco_iterm_xy $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  # a last buffer that drives only an output port keeps it
  set spread 1e9
  if { [llength $end_pins] > 0 } {
    set spread [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) }]
  }
  set remove $chain
  if { $spread > 200.0 } {
    set remove [lrange $chain 0 end-1]
    set end_pins [list [$last findITerm A]]
  }
  if { [llength $remove] < 2 } {
    return 0
  }
  set first_net [[[lindex $remove 0] findITerm A] getNet]
  set driver [$first_net getFirstOutput]
  if { $driver ne "NULL" } {
    lassign [eco_iterm_xy $driver] sx sy
  } else {
    set bterms [$first_net getBTerms]
    if { [llength $bterms] != 1 } {
      return 0
    }
    lassign [[lindex $bterms 0] getFirstPinLocation] found sx sy
  }
  set ex 0.0
  set ey 0.0
  foreach iterm $end_pins {
    lassign [eco_iterm_xy $iterm] x y
    set ex [expr { $ex + $x }]
    set ey [expr { $ey + $y }]
  }
  set ex [expr { $ex / [llength $end_pins] }]
  set ey [expr { $ey / [llength $end_pins] }]
  set old_places [lmap inst $remove { $inst getLocation }]
  set names [lmap inst $remove { $inst getName }]

  # repeater places
  set length [expr { abs($ex - $sx) + abs($ey - $sy) }]
  set first [expr { 80 * $dbu }]
  if { $length < 2 * $first } {
    set distances [list [expr { $length / 2.0 }]]
  } else {
    set count [expr { max(1, int(ceil(($length - $first) / (550.0 * $dbu)))) }]
    set distances {}
    for { set k 0 } { $k < $count } { incr k } {
      lappend distances [expr { $first + $k * ($length - $first) / double($count) }]
    }
  }
  set places {}
  set shape ""
  foreach x_first {1 0} {
    set candidate [lmap d $distances { eco_l_point $sx $sy $ex $ey $d $x_first }]
    set clear 1
    foreach point $candidate {
      if { [eco_in_macro {*}$point] } {
        set clear 0
      }
    }
    if { $clear } {
      set places $candidate
      set shape [expr { $x_first ? "x first" : "y first" }]
      break
    }
  }
  if { [llength $places] == 0 } {
    # both Ls cross a macro: the places of the removed buffers, which the router reached
    set count [llength $distances]
    for { set k 0 } { $k < $count } { incr k } {
      set index [expr { int(round(($k + 1) * ([llength $old_places] - 1) / double($count + 1))) }]
      lappend places [lindex $old_places $index]
    }
    set shape "old places"
  }

  foreach inst $remove {
    eco_join_buffer $block $inst
  }
  set pins [lmap iterm $end_pins { eco_sta_pin $iterm }]
  for { set k [expr { [llength $places] - 1 }] } { $k >= 0 } { incr k -1 } {
    lassign [lindex $places $k] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_12 -load_pins $pins \
      -location [list [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]] \
      -buffer_name ${tag}_$k -net_name ${tag}_net_$k
    set repeater [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
    set pins [eco_sta_pin [$repeater findITerm A]]
  }
  puts [format "eco: chain of %d buffers (%s ... %s) over %.0f um, %d repeaters (%s)" [llength $remove] \
    [lindex $names 0] [lindex $names end] [expr { $length / double($dbu) }] [llength $places] $shape]
  return [llength $places]
}
