# CLOCKS

# The tester drives core_clk, which reaches every tree through the clock muxes.
create_clock -name core_clk -period 50.000 [get_ports core_clk]
set_clock_uncertainty -setup 1.500 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TEST PINS

# test_mode switches every lane and host clock mux to core_clk and bypasses the reset
# synchronizers, so the reset pins clear every flop directly.
set_case_analysis 1 [get_ports test_mode]
# scan_en selects the scan data of every flop and holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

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

# TESTER

source /opt/signoff/sdc.tcl

set tester [at_mean_arrival core_clk]

# The camera and host clock pins, test_mode and scan_en time no path in shift, since the clock
# muxes and clock gates hold them off or constant. They get no delay, because an input delay
# from a reference pin behind them makes OpenSTA's path search from any port never end.
set clock_network {cam_pclk0 cam_pclk1 cam_pclk2 cam_pclk3 apb_clk test_mode scan_en}
set tester_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni [concat $clock_network core_rst_n apb_rst_n]} {
        lappend tester_inputs $port
    }
}
set_input_delay {*}$tester -max 20.000 $tester_inputs
set_input_delay {*}$tester -min 0.000 $tester_inputs
set_output_delay {*}$tester -max 20.000 [all_outputs]
set_output_delay {*}$tester -min 0.000 [all_outputs]

# RESETS

set resets [get_ports {core_rst_n apb_rst_n}]
# The tester holds both resets released while it shifts, so they are bounded like asynchronous
# inputs. A release in the tester's 20 ns input window must reach every clear pin by the next edge.
set_max_delay -ignore_clock_latency 30.000 -from $resets
# Removal is not at stake because no reset edge falls inside a shift.
set_false_path -hold -from $resets
