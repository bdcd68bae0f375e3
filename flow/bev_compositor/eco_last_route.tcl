# Detailed routing of the last ECO (eco_last.tcl), in a session of its own for each attempt. It
# reads 5_5_last_placed.odb, frees of their wires the nets of each cell named in ECO_FREE_CELLS
# (cells whose pin stopped an earlier attempt with DRT-1231), routes, repairs antennas, fills
# and writes 5_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_last_placed.odb 5_route.sdc
source $::env(BLOCK_DIR)/route.tcl

set block [ord::get_db_block]
if { [info exists ::env(ECO_FREE_CELLS)] && [llength $::env(ECO_FREE_CELLS)] > 0 } {
  global_route -start_incremental
  foreach name $::env(ECO_FREE_CELLS) {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      error "eco_last_route: no cell $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
        puts "eco_last_route: [$net getName] of $name loses its wires"
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_5_last_drc.rpt -verbose 1

set round 0
while { [check_antennas] > 0 && $round < 3 } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_last_drc.rpt -verbose 1
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/5_5_last_antennas_after.log
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
