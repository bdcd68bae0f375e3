# Usage: tclsh check_pin_order.tcl CSV LEF
lassign $argv csv_file lef_file
set failures 0
proc fail {message} {
  puts "check_pin_order: FAIL $message"
  incr ::failures
}

# ABSTRACT
# Signal pins of the LEF, each with its direction, layer and the centre of its one shape
if { [catch { open $lef_file } input] } {
  puts "check_pin_order: FAIL $input"
  exit 1
}
set width ""
set lef_pins [dict create]
set pin ""
foreach line [split [read $input] "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    SIZE { lassign $words - width - height }
    PIN { set pin [lindex $words 1]; set direction ""; set use ""; set layer ""; set shapes {} }
    DIRECTION { set direction [string tolower [lindex $words 1]] }
    USE { set use [lindex $words 1] }
    LAYER { set layer [lindex $words 1] }
    RECT {
      if { $pin ne "" } {
        lassign [lrange $words 1 4] x0 y0 x1 y1
        lappend shapes [list $layer $x0 $y0 $x1 $y1]
      }
    }
    END {
      if { $pin ne "" && [lindex $words 1] eq $pin } {
        if { $use ni {POWER GROUND} } {
          dict set lef_pins $pin [list $direction $shapes]
        }
        set pin ""
      }
    }
  }
}
close $input
if { $width eq "" || [dict size $lef_pins] == 0 } {
  puts "check_pin_order: FAIL $lef_file gives no size or no signal pin"
  exit 1
}

# PIN ORDER
if { [catch { open $csv_file } input] } {
  puts "check_pin_order: FAIL $input"
  exit 1
}
set lines [split [string trim [read $input]] "\n"]
close $input
if { [lindex $lines 0] ne "name,direction,edge,layer,x_um,y_um" } {
  puts "check_pin_order: FAIL $csv_file has no header line"
  exit 1
}

set tolerance 0.001
set edge_rank {west 0 north 1 east 2 south 3}
set previous {}
set listed {}
foreach line [lrange $lines 1 end] {
  set fields [split $line ,]
  if { [llength $fields] != 6 } {
    fail "unparsed line '$line'"
    continue
  }
  lassign $fields name direction edge layer x y
  if { $name in $listed } {
    fail "$name is listed twice"
  }
  lappend listed $name
  if { ![dict exists $lef_pins $name] } {
    fail "$name is not a signal pin of the abstract"
    continue
  }
  lassign [dict get $lef_pins $name] lef_direction shapes
  if { [llength $shapes] != 1 } {
    fail "$name has [llength $shapes] shapes in the abstract"
    continue
  }
  lassign [lindex $shapes 0] lef_layer x0 y0 x1 y1
  set centre_x [expr { ($x0 + $x1) / 2.0 }]
  set centre_y [expr { ($y0 + $y1) / 2.0 }]
  set lef_edge [expr { $x0 == 0 ? "west" : $y1 == $height ? "north" : $x1 == $width ? "east" : $y0 == 0 ? "south" : "none" }]
  if { $direction ne $lef_direction } {
    fail "$name is $direction here and $lef_direction in the abstract"
  }
  if { $layer ne $lef_layer } {
    fail "$name is on $layer here and on $lef_layer in the abstract"
  }
  if { $edge ne $lef_edge } {
    fail "$name is on the $edge edge here and on the $lef_edge edge in the abstract"
  }
  if { abs($x - $centre_x) > $tolerance || abs($y - $centre_y) > $tolerance } {
    fail [format "%s is at (%s, %s) here and at (%.3f, %.3f) um in the abstract" $name $x $y $centre_x $centre_y]
  }

  # Clockwise from the south end of the west edge
  if { ![dict exists $edge_rank $edge] } {
    fail "$name has no edge"
    continue
  }
  set position [dict get {west {$y} north {$x} east {-$y} south {-$x}} $edge]
  set key [list [dict get $edge_rank $edge] [expr $position]]
  if { $previous ne "" && ([lindex $key 0] < [lindex $previous 0] ||
       ([lindex $key 0] == [lindex $previous 0] && [lindex $key 1] < [lindex $previous 1])) } {
    fail "$name is out of order"
  }
  set previous $key
}
foreach name [dict keys $lef_pins] {
  if { $name ni $listed } {
    fail "$name of the abstract is not listed"
  }
}

puts "check_pin_order: $csv_file, [llength $listed] pins against [dict size $lef_pins] in $lef_file"
if { $failures } {
  puts "check_pin_order: FAIL"
  exit 1
}
puts "check_pin_order: PASS"
