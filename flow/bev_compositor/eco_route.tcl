# Detailed routing of the ECO stage, run by eco.tcl in a session of its own for each attempt.
# It reads the placed ECO database (5_4_eco_placed.odb), frees of their wires the nets of each
# cell named in ECO_FREE_CELLS (cells whose pin stopped an earlier attempt with DRT-1231), routes,
# repairs antennas, fills and writes ECO_OUTPUT.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_placed.odb 5_route.sdc
source $::env(BLOCK_DIR)/route.tcl

set block [ord::get_db_block]
if { [info exists ::env(ECO_FREE_CELLS)] && [llength $::env(ECO_FREE_CELLS)] > 0 } {
  global_route -start_incremental
  foreach name $::env(ECO_FREE_CELLS) {
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      error "eco_route: no cell $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
        puts "eco_route: [$net getName] of $name loses its wires"
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
}

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1

# Rerouted long nets can break the antenna rule again: on run 4's database 41 nets did.
set round 0
while { [check_antennas] > 0 && $round < 3 } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_after.log
filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
