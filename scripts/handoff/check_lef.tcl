# DB and LEF from the environment
proc fail {message} {
  puts "check_lef: FAIL $message"
  incr ::failures
}
set failures 0

read_db $::env(DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set name [$block getName]

if { [catch { read_lef -library $::env(LEF) } message] } {
  puts "check_lef: FAIL cannot read $::env(LEF): $message"
  exit 1
}
set master ""
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findMaster $name]
  if { $found ne "NULL" } {
    set master $found
  }
}
if { $master eq "" } {
  puts "check_lef: FAIL $::env(LEF) has no macro $name"
  exit 1
}

# Each pin once in the text, since the reader merges repeated pins
set input [open $::env(LEF)]
foreach {- pin_name} [regexp -all -inline -line {^\s*PIN\s+(\S+)\s*$} [read $input]] {
  dict incr pin_count $pin_name
}
close $input
dict for {pin_name count} $pin_count {
  if { $count > 1 } {
    fail "$pin_name is defined $count times"
  }
}

proc boxes {shapes} {
  set result {}
  foreach box $shapes {
    lappend result [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort -unique $result]
}

# OUTLINE
set width [expr { [$die xMax] - [$die xMin] }]
set height [expr { [$die yMax] - [$die yMin] }]
if { [$master getWidth] != $width || [$master getHeight] != $height } {
  fail "size [$master getWidth] x [$master getHeight] dbu against the die's $width x $height"
}

# SIGNAL PINS
# Every signal pin of the database is in the abstract with its direction, layer and shape.
set signals 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr signals
  set pin_name [$bterm getName]
  set mterm [$master findMTerm $pin_name]
  if { $mterm eq "NULL" } {
    fail "$pin_name is missing"
    continue
  }
  if { [$mterm getIoType] ne [$bterm getIoType] } {
    fail "$pin_name is [$mterm getIoType] in the abstract and [$bterm getIoType] in the database"
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    lappend expected {*}[boxes [$bpin getBoxes]]
  }
  set seen {}
  foreach mpin [$mterm getMPins] {
    lappend seen {*}[boxes [$mpin getGeometry]]
  }
  if { [lsort -unique $expected] ne [lsort -unique $seen] } {
    fail "$pin_name has shape [lsort -unique $seen] in the abstract and [lsort -unique $expected] in the database"
  }
}
set extra 0
foreach mterm [$master getMTerms] {
  if { [$mterm getSigType] ni {POWER GROUND} && [$block findBTerm [$mterm getName]] eq "NULL" } {
    fail "[$mterm getName] is in the abstract only"
    incr extra
  }
}

# SUPPLY PINS
# Every met5 strap end of the database at the west or east edge is a pin of the same net in the
# abstract, and the abstract has no other supply shape. A pin shape reaches at most 5 um into the
# block, so that the chip connects only at the edges.
set edge_depth [expr { 5 * $dbu }]
set supplies 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    continue
  }
  set pin_name [$bterm getName]
  set mterm [$master findMTerm $pin_name]
  if { $mterm eq "NULL" } {
    fail "supply $pin_name is missing"
    continue
  }
  if { [$mterm getSigType] ne [$bterm getSigType] } {
    fail "supply $pin_name is [$mterm getSigType] in the abstract"
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { $layer ne "met5" } {
        continue
      }
      if { [$box xMin] == [$die xMin] } {
        lappend expected [list west [$box yMin] [$box yMax]]
      }
      if { [$box xMax] == [$die xMax] } {
        lappend expected [list east [$box yMin] [$box yMax]]
      }
    }
  }
  set seen {}
  foreach shape [boxes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]] {
    lassign $shape layer x0 y0 x1 y1
    if { $layer ne "met5" } {
      fail "supply $pin_name has a shape on $layer"
    } elseif { $x1 - $x0 > $edge_depth } {
      fail "supply $pin_name has a shape from x [expr { $x0 / double($dbu) }] to [expr { $x1 / double($dbu) }] um, deeper than the edge"
    } elseif { $x0 == [$die xMin] } {
      lappend seen [list west $y0 $y1]
    } elseif { $x1 == [$die xMax] } {
      lappend seen [list east $y0 $y1]
    } else {
      fail "supply $pin_name has a shape at x [expr { $x0 / double($dbu) }] um, away from the west and east edges"
    }
  }
  set expected [lsort -unique $expected]
  set seen [lsort -unique $seen]
  if { $expected ne $seen } {
    set missing [llength [lmap end $expected { if { $end in $seen } continue; set end }]]
    fail "supply $pin_name has [llength $seen] edge pins in the abstract, the database [llength $expected] strap ends ($missing missing)"
  }
  incr supplies [llength $seen]
}

# OBSTRUCTIONS
set covered {}
foreach obstruction [$master getObstructions] {
  set layer [[$obstruction getTechLayer] getName]
  if { [$obstruction xMin] <= 0 && [$obstruction yMin] <= 0 && [$obstruction xMax] >= $width && [$obstruction yMax] >= $height } {
    lappend covered $layer
  }
}
foreach layer {met1 met2 met3 met4} {
  if { $layer ni $covered } {
    fail "$layer is not obstructed over the whole outline"
  }
}
if { "met5" in $covered } {
  fail "met5 is obstructed over the whole outline, which leaves the chip no route over the block"
}

puts [format "check_lef: %s, %d signal pins, %d supply pin shapes, size %.3f x %.3f um" \
  $::env(LEF) $signals $supplies [expr { $width / double($dbu) }] [expr { $height / double($dbu) }]]
if { $failures } {
  puts "check_lef: FAIL"
  exit 1
}
puts "check_lef: PASS"
