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

# The sign-off limit for the SRAM address and mask pins, set for the whole design because
# OpenSTA takes no slew limit on pins. The flow reads the SRAM view without its 0.04 ns limit.
set_max_transition 0.500 [current_design]

# CAMERA LANES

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

# SHIFT HOLD

# test_mode is free here, so core_clk also reaches the lane and host trees. Every port gets the
# hold side of the shift budget against core_clk, so that hold repair covers shift as well.
set shift_inputs [get_ports {cam_data* cam_hsync* cam_vsync* apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_input_delay {*}$core_outside -add_delay -min 0.000 $shift_inputs
set_output_delay {*}$core_outside -add_delay -min 0.000 $apb_outputs

# Through the test muxes, the camera and host ports would also be timed from their own clocks to
# core_clk, with one core period as the crossing bound. No such path exists in either sign-off
# mode, and the bound would leave the camera inputs no room for the hold delay that shift needs.
set_false_path -setup -from $shift_inputs -to [get_clocks core_clk]
set_false_path -setup -from [get_clocks core_clk] -to $apb_outputs

# RESETS

# Both resets are asserted asynchronously and released through a synchronizer in each domain.
# Their assertion must reach every synchronizer within one core period.
set_max_delay -ignore_clock_latency 12.820 -from [get_ports {core_rst_n apb_rst_n}]
# Release is resynchronized in each domain, and the tester holds the resets during shift.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# TEST PINS

# test_mode and scan_en are left free so that shift paths are timed and repaired with the
# functional ones. They are timed as core_clk inputs so that their fanout is repaired too, but
# from the clock's edge and not from a register's, because test_mode selects the clock ahead
# of any reference pin and OpenSTA's path search from it then never ends.
set_input_delay -clock core_clk 0.000 [get_ports {test_mode scan_en}]
# Both pins are constant in each sign-off mode, so hold from them is not at stake.
set_false_path -hold -from [get_ports {test_mode scan_en}]

# The scan ports get the functional core period with no delay outside, which is tighter than
# the shift budget on the setup side and equal to it on the hold side.
set_input_delay {*}$core_outside 0.000 [get_ports scan_in*]
set_output_delay {*}$core_outside 0.000 [get_ports scan_out*]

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
