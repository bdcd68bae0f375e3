proc macro_instances { master pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master && [regexp $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return $found
}

proc macro_size { master } {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr { [$cell getWidth] / double($dbu) }] [expr { [$cell getHeight] / double($dbu) }]]
}

# Vertical extent of a macro's obstructions, in um from its bottom edge in R0.
proc macro_obstruction_span { master } {
  set cell [[ord::get_db] findMaster $master]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set low [$cell getHeight]
  set high 0
  foreach box [$cell getObstructions] {
    set low [expr { min($low, [$box yMin]) }]
    set high [expr { max($high, [$box yMax]) }]
  }
  return [list [expr { $low / double($dbu) }] [expr { $high / double($dbu) }]]
}

# Bottom edge for a macro whose top edge lies near top. The obstruction edge on the side that
# its pins face (the top in R0, the bottom in MX) is put on a boundary of the 6.9 um global-routing
# gcells (15 met2 pitches), because an obstruction that reaches 0.2 um into a gcell row takes
# that row's vertical capacity, and global routing then overflows at the SRAM pins.
proc macro_bottom_on_gcells { master top orient } {
  set gcell 6.9
  set margin 0.02
  lassign [macro_size $master] width height
  lassign [macro_obstruction_span $master] low high
  if { $orient == "R0" } {
    set k [expr { round(($top - $height + $high) / $gcell) }]
    set bottom [expr { $k * $gcell - $high - $margin }]
  } else {
    set k [expr { round(($top - $high) / $gcell) }]
    set bottom [expr { $k * $gcell - ($height - $high) + $margin }]
  }
  return [expr { 0.005 * round($bottom / 0.005) }]
}

# Places exactly one instance matching each pattern at its x, all on one bottom edge.
proc place_macro_row { master patterns xs bottom orient } {
  foreach pattern $patterns x $xs {
    set insts [macro_instances $master $pattern]
    if { [llength $insts] != 1 } {
      utl::error FLW 901 "Macro pattern $pattern matches [llength $insts] instances of $master, not one."
    }
    set inst [lindex $insts 0]
    place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orient -exact
    $inst setPlacementStatus FIRM
  }
}
