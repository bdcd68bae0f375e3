# CLOCKS

create_clock -name core_clk -period 12.820 [get_ports core_clk]
create_clock -name apb_clk -period 20.000 [get_ports apb_clk]
foreach lane {0 1 2 3} {
    create_clock -name cam_pclk$lane -period 13.468 [get_ports cam_pclk$lane]
}

set_clock_uncertainty -setup 0.385 [get_clocks core_clk]
set_clock_uncertainty -setup 0.405 [get_clocks cam_pclk*]
set_clock_uncertainty -setup 0.600 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST PINS

# Functional use holds test_mode low, so each lane tree and the host tree run on their own
# clock and every reset synchronizer is in the path.
set_case_analysis 0 [get_ports test_mode]
# Functional use holds scan_en low, so scan flops take D and the clock gates follow their enable.
set_case_analysis 0 [get_ports scan_en]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, which is used at every corner, so its delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# ELECTRICAL

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The SRAM view limits its address and mask pins to 0.04 ns, which no cell can drive. OpenSTA
# takes a slew limit only for the whole design, so the design is held to 0.5 ns, the limit that
# the same view gives the macro's other inputs.
set_max_transition 0.500 [current_design]

# CAMERA LANES

# Data and syncs are valid from 2.2 ns before to 1.2 ns after the rising PCLK edge at the pins.
# The budget counts from the PCLK pin, so the lane tree is part of the capture window.
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports [list "cam_data$lane\[*\]" cam_hsync$lane cam_vsync$lane]]
    set_input_delay -clock cam_pclk$lane -max 11.268 $lane_inputs
    set_input_delay -clock cam_pclk$lane -min 1.200 $lane_inputs
}

source /opt/signoff/sdc.tcl

# OUTPUT STREAM

set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 5.100 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0.000 [get_ports out_ready]
set_output_delay {*}$core_outside -max 5.800 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_outside -min 0.000 [get_ports {out_valid out_data[*]}]

# FRAME SYNC AND INTERRUPT

set_output_delay {*}$core_outside -max 7.000 [get_ports {cam_fsync* irq}]
set_output_delay {*}$core_outside -min 0.000 [get_ports {cam_fsync* irq}]

# HOST

set apb_outside [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$apb_outside -max 10.000 $apb_inputs
set_input_delay {*}$apb_outside -min 0.000 $apb_inputs
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -max 10.000 $apb_outputs
set_output_delay {*}$apb_outside -min 0.000 $apb_outputs

# RESETS

# Both resets are asserted asynchronously and released through a synchronizer in each domain.
# Their assertion must reach every synchronizer within one core period.
set_max_delay -ignore_clock_latency 12.820 -from [get_ports {core_rst_n apb_rst_n}]
# Release is resynchronized in each domain, so removal at the synchronizer flops is not at stake.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# SCAN PORTS

# scan_in reaches only the scan data pins of the chain heads, which scan_en = 0 deselects, and
# scan_out carries the chain tails. Both are timed in shift mode and only bounded here.
set_max_delay -ignore_clock_latency 12.820 -from [get_ports scan_in*]
# The chain heads' scan data is deselected, so its hold time is not at stake.
set_false_path -hold -from [get_ports scan_in*]
# scan_out carries nothing in functional use and is bounded to one core period.
set_max_delay -ignore_clock_latency 12.820 -to [get_ports scan_out*]

# CROSSINGS

# The clocks are asynchronous to each other. Every path from one clock to another is bounded to
# one core period, the shorter period at every crossing, and has no hold check, because it ends
# in a synchronizer, in a register qualified by one or, along a scan chain, behind a lockup latch.

# Gray read pointers, lane soft resets, the bridge acknowledge and response, the released core reset
set_max_delay -ignore_clock_latency 12.820 -from [get_clocks core_clk] -to [get_clocks {cam_pclk* apb_clk}]
# Hold is not at stake behind a synchronizer or a qualified register.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {cam_pclk* apb_clk}]

# Gray write pointer and FIFO words of lane 0
set_max_delay -ignore_clock_latency 12.820 -from [get_clocks cam_pclk0] -to [get_clocks {core_clk cam_pclk1 cam_pclk2 cam_pclk3 apb_clk}]
# Hold is not at stake behind a synchronizer or a qualified register.
set_false_path -hold -from [get_clocks cam_pclk0] -to [get_clocks {core_clk cam_pclk1 cam_pclk2 cam_pclk3 apb_clk}]
# Gray write pointer and FIFO words of lane 1
set_max_delay -ignore_clock_latency 12.820 -from [get_clocks cam_pclk1] -to [get_clocks {core_clk cam_pclk0 cam_pclk2 cam_pclk3 apb_clk}]
# Hold is not at stake behind a synchronizer or a qualified register.
set_false_path -hold -from [get_clocks cam_pclk1] -to [get_clocks {core_clk cam_pclk0 cam_pclk2 cam_pclk3 apb_clk}]
# Gray write pointer and FIFO words of lane 2
set_max_delay -ignore_clock_latency 12.820 -from [get_clocks cam_pclk2] -to [get_clocks {core_clk cam_pclk0 cam_pclk1 cam_pclk3 apb_clk}]
# Hold is not at stake behind a synchronizer or a qualified register.
set_false_path -hold -from [get_clocks cam_pclk2] -to [get_clocks {core_clk cam_pclk0 cam_pclk1 cam_pclk3 apb_clk}]
# Gray write pointer and FIFO words of lane 3
set_max_delay -ignore_clock_latency 12.820 -from [get_clocks cam_pclk3] -to [get_clocks {core_clk cam_pclk0 cam_pclk1 cam_pclk2 apb_clk}]
# Hold is not at stake behind a synchronizer or a qualified register.
set_false_path -hold -from [get_clocks cam_pclk3] -to [get_clocks {core_clk cam_pclk0 cam_pclk1 cam_pclk2 apb_clk}]

# Bridge request and held access
set_max_delay -ignore_clock_latency 12.820 -from [get_clocks apb_clk] -to [get_clocks {core_clk cam_pclk*}]
# Hold is not at stake behind a synchronizer or a qualified register.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks {core_clk cam_pclk*}]
