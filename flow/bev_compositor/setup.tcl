foreach file [lsort [glob $::env(FLOW_LIB_DIR)/*.tcl]] {
  source $file
}

# LEGALIZATION
# A conb_1 tie cell that abuts o21ai_0 or and3_1 breaks the npc.2 rule, so it keeps a site free on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SUPPLIES OF NEW CELLS
global_connect
