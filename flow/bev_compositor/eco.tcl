source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc

# ECO
# No change is open, so the routed database passes through unchanged.

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
