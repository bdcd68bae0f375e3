# TIMING AFTER THE TREE
# Port budgets count from the built tree, so the SDC is read again once the clocks propagate.
# The stock script has dropped SDC_FILE by now, so the path comes as FLOW_SDC.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# LONG NETS
# A signal net is split every 500 um, where a buf_4 at ss reaches 0.4 ns of slew, so that the
# routed net meets the 0.5 ns limit without help from antenna diodes.
repair_design -max_wire_length 500 -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose

# REPAIR
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -repair_tns $::env(TNS_END_PERCENT) -match_cell_footprint -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
