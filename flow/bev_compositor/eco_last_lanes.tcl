# Camera capture spread at ss for the last ECO (eco_last.tcl), in a session of its own with the
# slow corner alone, since a clock's latency mixes corners when several are loaded. It reads the
# ECO stage's result with its maximum extraction, holds test_mode and scan_en at 0 as the func
# mode does, and takes, for each bit of each lane, the delay from its pin to the D pin of its
# capture flop less the delay from the PCLK pin to that flop's clock pin, rising and falling,
# as the project's lane report does. Where a lane spreads over 0.70 ns, every bit whose lower
# figure lies more than 0.60 ns under the lane's highest is written out, one capture pin a line
# with its lane and figures, for a delay cell ahead of it.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_LANES_DB)
read_spef $::env(ECO_LANES_SPEF)
read_sdc $::env(RESULTS_DIR)/5_route.sdc
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the timing graph is built before pin arrivals are read
report_worst_slack -max
set channel [open $::env(ECO_LANES_OUT) w]
foreach lane {0 1 2 3} {
  set clock_pin_arrival [get_property [sta::find_pin cam_pclk$lane] arrival_max_rise]
  set bits {}
  foreach port [get_ports [list "cam_data$lane\[*\]" cam_hsync$lane cam_vsync$lane]] {
    set captures {}
    foreach data_pin [get_fanout -from $port -endpoints_only -flat] {
      if { ![string match *__diode_* [get_property [get_cells -of_objects $data_pin] ref_name]] } {
        lappend captures $data_pin
      }
    }
    if { [llength $captures] != 1 } {
      error "eco_last_lanes: [get_full_name $port] reaches [llength $captures] capture pins, not one"
    }
    set data_pin [lindex $captures 0]
    set clock_pin [get_pins -of_objects [get_cells -of_objects $data_pin] -filter "is_register_clock == 1"]
    if { [llength $clock_pin] != 1 } {
      error "eco_last_lanes: [get_full_name $data_pin] is no flop's data pin"
    }
    set clock_arrival [expr { [get_property $clock_pin arrival_max_rise] - $clock_pin_arrival }]
    set figures {}
    foreach edge {rise fall} {
      set path_end [lindex [find_timing_paths -from $port -${edge}_to $data_pin -path_delay max] 0]
      if { $path_end eq "" } {
        error "eco_last_lanes: no timed path from [get_full_name $port] to [get_full_name $data_pin]"
      }
      set points [get_property $path_end points]
      set data_arrival [expr { [get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival] }]
      lappend figures [expr { $data_arrival - $clock_arrival }]
    }
    lappend bits [list [get_full_name $data_pin] [tcl::mathfunc::min {*}$figures] [tcl::mathfunc::max {*}$figures]]
  }
  set lowest [tcl::mathfunc::min {*}[lmap bit $bits { lindex $bit 1 }]]
  set highest [tcl::mathfunc::max {*}[lmap bit $bits { lindex $bit 2 }]]
  puts [format "eco_last_lanes: lane %d, %d bits from %+.3f to %+.3f ns, spread %.3f ns" \
    $lane [llength $bits] $lowest $highest [expr { $highest - $lowest }]]
  if { $highest - $lowest <= 0.70 } continue
  foreach bit $bits {
    lassign $bit pin low high
    if { $low < $highest - 0.60 } {
      puts $channel [list $pin $lane $low $high]
    }
  }
}
close $channel
