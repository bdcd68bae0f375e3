source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_STAGE).odb $::env(TIMING_SDC).sdc
if { [info exists ::env(TIMING_PROPAGATED)] && $::env(TIMING_PROPAGATED) } {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# PATH GROUPS
# Port paths form their own group; the rest group by their capture clock.
group_path -name io -from [all_inputs -no_clocks]
group_path -name io -to [all_outputs]

set summary [open $::env(REPORTS_DIR)/timing_$::env(TIMING_STAGE).txt w]
foreach {scene delay check} {slow max setup slow min hold fast min hold} {
  foreach group {core_clk cam_pclk0 cam_pclk1 cam_pclk2 cam_pclk3 apb_clk io all} {
    set group_args [expr { $group == "all" ? {} : [list -path_group $group] }]
    set paths [find_timing_paths {*}$group_args -path_delay $delay -scenes $scene \
      -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    set worst {}
    set total 0.0
    set failing 0
    foreach path $paths {
      set slack [get_property $path slack]
      if { $worst == {} || $slack < $worst } {
        set worst $slack
      }
      if { $slack < 0 } {
        set total [expr { $total + $slack }]
        incr failing
      }
    }
    if { $worst == {} } {
      set line [format "%-6s %-5s %-10s no paths" $check $scene $group]
    } else {
      set line [format "%-6s %-5s %-10s WNS %8.3f ns  TNS %10.3f ns  failing %6d of %6d" \
        $check $scene $group $worst $total $failing [llength $paths]]
    }
    puts $line
    puts $summary $line
  }
}
close $summary

foreach group {core_clk cam_pclk0 cam_pclk1 cam_pclk2 cam_pclk3 apb_clk io} {
  report_checks -path_group $group -path_delay max -scenes slow -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 > $::env(REPORTS_DIR)/timing_$::env(TIMING_STAGE)_$group.txt
}
