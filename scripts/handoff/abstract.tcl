# DB and LEF from the environment
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  return [format %.3f [expr { $value / double($::dbu) }]]
}

proc rect {box} {
  return "RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
}

# STOCK ABSTRACT
# Signal pins and the bloated obstructions of met1 to met4 come from the tool as they are.
set stock $::env(LEF).stock
write_abstract_lef -bloat_occupied_layers $stock

# SUPPLY PINS
# The grid's met5 straps are pin shapes of VDD and VSS across the whole block. The chip joins
# them only where they end at the west and east edges, so only those ends become pins, and the
# straps become met5 obstructions that leave the chip room to route between them.
set edge_depth [expr { 5 * $dbu }]
set supply_pins [dict create]
set met5_shapes {}
foreach bterm [$block getBTerms] {
  set use [$bterm getSigType]
  if { $use ni {POWER GROUND} } {
    continue
  }
  set ends {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getName] ne "met5" } {
        continue
      }
      set narrow [expr { [$box xMax] - [$box xMin] <= $edge_depth }]
      set west [expr { [$box xMin] == [$die xMin] }]
      set east [expr { [$box xMax] == [$die xMax] }]
      if { $narrow && ($west || $east) } {
        lappend ends [rect $box]
      }
    }
  }
  if { [llength $ends] == 0 } {
    error "abstract: [$bterm getName] has no met5 shape at the west or east edge"
  }
  dict set supply_pins [$bterm getName] [list $use [lsort -unique -dictionary $ends]]
}

# MET5 OBSTRUCTIONS
# Straps of the core grid and of the SRAM macro grids
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "met5" } {
        lappend met5_shapes [rect $box]
      }
    }
  }
}
set met5_shapes [lsort -unique -dictionary $met5_shapes]

# WRITE
set input [open $stock]
set lines [split [read $input] "\n"]
close $input
set output [open $::env(LEF) w]
set skip ""
set section ""
foreach line $lines {
  if { $skip ne "" } {
    if { [string trim $line] eq "END $skip" } {
      set skip ""
    }
    continue
  }
  if { [regexp {^  PIN (\S+)$} $line -> name] && [dict exists $supply_pins $name] } {
    set skip $name
    continue
  }
  if { $line eq "  OBS" } {
    dict for {name pin} $supply_pins {
      lassign $pin use ends
      puts $output "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER met5 ;"
      foreach shape $ends {
        puts $output "        $shape"
      }
      puts $output "    END\n  END $name"
    }
    set section obs
  }
  if { $section eq "obs" && [string trim $line] eq "LAYER met5 ;" } {
    set section met5
    continue
  }
  if { $section eq "met5" } {
    if { [string match "*RECT*" $line] } {
      continue
    }
    set section obs
  }
  if { $section eq "obs" && $line eq "  END" } {
    puts $output "    LAYER met5 ;"
    foreach shape $met5_shapes {
      puts $output "     $shape"
    }
    set section ""
  }
  puts $output $line
}
close $output
file delete $stock
puts "abstract: wrote $::env(LEF), [llength $met5_shapes] met5 obstructions"
