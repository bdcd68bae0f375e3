export DESIGN_NAME = bev_compositor
export PLATFORM    = sky130hd

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/..)
BLOCK_DIR   := $(PROJECT_DIR)/flow/bev_compositor
VIEWS_DIR   ?= $(PROJECT_DIR)/build/flow/views
KIT_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM        := sky130_sram_2kbyte_1rw1r_32x512_8
export FLOW_LIB_DIR := $(PROJECT_DIR)/flow/lib
export BLOCK_DIR

# DESIGN AND VIEWS
export VERILOG_FILES      ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND  = slang
export VERILOG_TOP_PARAMS  = RECIP_PIPES 1
export FLOW_SDC           ?= $(PROJECT_DIR)/flow/constraints/bev_compositor.flow.sdc
export SDC_FILE            = $(FLOW_SDC)

# The SRAM views are run-time copies: the Liberty without its 0.04 ns input slew limit,
# the LEF with an antenna gate area on every input pin.
export ADDITIONAL_LEFS = $(VIEWS_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_GDS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

# The SRAM has a typical view only, so it is used at both corners with the SDC's derate.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# SYNTHESIS
export SYNTH_SCRIPT       = $(BLOCK_DIR)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export ABC_AREA           = 1
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
# The scan twin of an enable flop, sedfxtp, costs about twice the delay of a mux ahead of sdfxtp.
export DONT_USE_CELLS    += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# FLOORPLAN
# floorplan.tcl draws the outline again from its own sizes. This first one only starts the stock script.
export CORE_UTILIZATION   = 45
export CORE_ASPECT_RATIO  = 1.6
export FOOTPRINT_TCL      = $(BLOCK_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/scan.tcl
export PRE_TAPCELL_TCL    = $(BLOCK_DIR)/setup.tcl
export PDN_TCL            = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER  = met1
export MAX_ROUTING_LAYER  = met4

# PLACEMENT
export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL   = $(BLOCK_DIR)/setup.tcl
export POST_GLOBAL_PLACE_TCL  = $(BLOCK_DIR)/place.tcl
export PRE_RESIZE_TCL         = $(BLOCK_DIR)/setup.tcl
export PRE_DETAIL_PLACE_TCL   = $(BLOCK_DIR)/setup.tcl
export TNS_END_PERCENT        = 100
# The stock port buffer is a clock delay cell, slow on the port budgets.
export BUFFER_PORTS_ARGS      = -buffer_cell sky130_fd_sc_hd__buf_4

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(BLOCK_DIR)/clock_tree.tcl
export POST_CTS_TCL           = $(BLOCK_DIR)/clock.tcl
# The tree's non-default rule on its root nets left global routing with gcells of 200 tracks
# of demand at the macro edges. Leaves of 31 sinks reached 0.17 ns of clock slew at tt on
# lane 1 (run 6), so a leaf takes 20, as in the core tree.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 600 \
                                -sink_clustering_size 20 -sink_clustering_max_diameter 100 -apply_ndr none
export HOLD_SLACK_MARGIN      = 0.15
export SETUP_SLACK_MARGIN     = 0.0

# ROUTING
export MIN_CLK_ROUTING_LAYER = met3
export PRE_GLOBAL_ROUTE_TCL  = $(BLOCK_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/long_nets.tcl
export SKIP_ANTENNA_REPAIR   = 1
export SKIP_INCREMENTAL_REPAIR = 0

# FINISHING
# The flow's metal fill goes to datatype 28, which its GDS writer leaves out, and the layout
# against GDS comparison of sign-off failed on it (run 4). The block goes without metal fill.
export USE_FILL = 0
