# DB and CSV from the environment
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [expr { double([$block getDbUnitsPerMicron]) }]
set die [$block getDieArea]

# PINS BY EDGE
# Clockwise from the south end of the west edge. Each row gives the centre of the pin shape.
set rows {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set bpins [$bterm getBPins]
  set boxes [[lindex $bpins 0] getBoxes]
  if { [llength $bpins] != 1 || [llength $boxes] != 1 } {
    error "pin_order: [$bterm getName] has [llength $bpins] pins and [llength $boxes] shapes, expected one"
  }
  set box [lindex $boxes 0]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  if { [$box xMin] == [$die xMin] } {
    set edge west
    set key [list 0 $y]
  } elseif { [$box yMax] == [$die yMax] } {
    set edge north
    set key [list 1 $x]
  } elseif { [$box xMax] == [$die xMax] } {
    set edge east
    set key [list 2 [expr { -$y }]]
  } elseif { [$box yMin] == [$die yMin] } {
    set edge south
    set key [list 3 [expr { -$x }]]
  } else {
    error "pin_order: [$bterm getName] touches no edge of the die"
  }
  lappend rows [list {*}$key [$bterm getName] [string tolower [$bterm getIoType]] $edge \
    [[$box getTechLayer] getName] [format %.3f [expr { $x / $dbu }]] [format %.3f [expr { $y / $dbu }]]]
}

set output [open $::env(CSV) w]
puts $output "name,direction,edge,layer,x_um,y_um"
foreach row [lsort -integer -index 0 [lsort -real -index 1 [lsort -dictionary -index 2 $rows]]] {
  puts $output [join [lrange $row 2 end] ,]
}
close $output
puts "pin_order: wrote [llength $rows] pins to $::env(CSV)"
