source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set failures 0
proc fail { message } {
  puts "FAIL: $message"
  incr ::failures
}
set block [ord::get_db_block]

# CONSTRAINTS THAT MATCH NOTHING
# The timer only warns when a name matches nothing, so the SDC is read with its object
# queries watched.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query watched_$query
  proc $query { args } [string map [list QUERY $query] {
    set found [watched_QUERY {*}$args]
    if { [llength $found] == 0 && "-quiet" ni $args } {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
set ::clock_tree_built 0
source $::env(FLOW_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename watched_$query $query
}
foreach query $unmatched {
  fail "the constraint query '$query' in $::env(FLOW_SDC) matches nothing"
}

# UNCONSTRAINED ENDPOINTS
set setup_report $::env(REPORTS_DIR)/ci_check_setup.txt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
set report [open $setup_report]
set listing ""
foreach line [split [read $report] "\n"] {
  if { [regexp -nocase {unconstrained endpoint} $line] } {
    set listing unconstrained
  } elseif { [regexp -nocase {no clock} $line] } {
    set listing unclocked
  } elseif { [regexp {^\s+(\S+)} $line -> object] && $listing != "" } {
    fail "$listing endpoint $object"
  } elseif { [string trim $line] != "" } {
    set listing ""
  }
}
close $report

# MACRO PLACEMENT
set core [$block getCoreArea]
set keepout [expr { [[$block getDieArea] yMax] / 5 }]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name reaches outside the core"
  }
  if { [$box xMin] < $keepout && [$box yMin] < $keepout } {
    fail "macro $name lies in the keep-out"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
if { [llength $macros] != 9 } {
  fail "the block has [llength $macros] macros, not 9"
}

# SUPPLY CONNECTIONS
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}

# Cells are on their rows by now, so every cell must reach the grid, and each macro supply
# pin must carry a via from it.
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -error_file $::env(REPORTS_DIR)/ci_grid_$net.rpt } message] } {
    fail "supply net $net: $message"
  }
}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} || [$iterm getNet] == "NULL" } {
      continue
    }
    set vias 0
    foreach swire [[$iterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] } {
          continue
        }
        foreach geometry [$iterm getGeometries] {
          set pin [lindex $geometry 1]
          if { [$box xMin] < [$pin xMax] && [$pin xMin] < [$box xMax] && [$box yMin] < [$pin yMax] && [$pin yMin] < [$box yMax] } {
            incr vias
            break
          }
        }
      }
    }
    if { $vias == 0 } {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] has no via from the grid"
    }
  }
}

if { $failures > 0 } {
  puts "FAIL: $failures check(s) failed after global placement"
  exit 1
}
puts "PASS: constraints, endpoints, macros and supplies after global placement"
