proc track_pattern { layer_name axis } {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if { $axis == "x" } {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [expr { $origin / double($dbu) }] [expr { $step / double($dbu) }]]
}

# Spreads pins evenly over low..high along one die edge, each on a track of its layer.
# Pins on the west and east edges use the horizontal layer, the others the vertical one.
proc place_pin_span { pins edge low high { horizontal met3 } { vertical met2 } } {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  if { $edge == "west" || $edge == "east" } {
    set layer $horizontal
    lassign [track_pattern $layer y] origin step
    set size {1.2 0.3}
  } else {
    set layer $vertical
    lassign [track_pattern $layer x] origin step
    set size {0.14 1.2}
  }
  set pitch [expr { ($high - $low) / double([llength $pins]) }]
  if { $pitch < 2 * $step } {
    utl::error FLW 902 "[llength $pins] pins do not fit on the $edge edge between $low and $high."
  }
  set index 0
  foreach pin $pins {
    set along [expr { $low + ($index + 0.5) * $pitch }]
    set along [expr { $origin + $step * round(($along - $origin) / $step) }]
    switch $edge {
      west  { set location [list [expr { [$die xMin] / double($dbu) }] $along] }
      east  { set location [list [expr { [$die xMax] / double($dbu) }] $along] }
      south { set location [list $along [expr { [$die yMin] / double($dbu) }]] }
      north { set location [list $along [expr { [$die yMax] / double($dbu) }]] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc bus_bits { name width } {
  set bits {}
  for { set i [expr { $width - 1 }] } { $i >= 0 } { incr i -1 } {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
