# Clock slew at tt for the last ECO (eco_last.tcl), in a session of its own, since the flow's
# sessions hold only the slow and fast corners. It reads the ECO stage's result with its nominal
# extraction, holds test_mode and scan_en at 0 as the func mode does, and writes each clock net
# whose register clock pins read over 0.14 ns, with the worst of them, one net a line.
# Clock gate cells (sdlclkp) are not registers and are left out.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib $::env(ADDITIONAL_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_TYPICAL_DB)
read_spef $::env(ECO_TYPICAL_SPEF)
read_sdc $::env(RESULTS_DIR)/5_route.sdc
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set block [ord::get_db_block]
set nets [dict create]
set registers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match *clkp* [$master getName]] } continue
  set iterm [$inst findITerm CLK]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } continue
  incr registers
  set pin [get_pins "[$inst getName]/CLK"]
  if { [llength $pin] != 1 } {
    error "eco_last_typical: no pin [$inst getName]/CLK"
  }
  set slew [get_property $pin slew_max]
  if { $slew > 0.14 } {
    set name [[$iterm getNet] getName]
    if { ![dict exists $nets $name] || [dict get $nets $name] < $slew } {
      dict set nets $name $slew
    }
  }
}
if { $registers == 0 } {
  error "eco_last_typical: no register clock pin found"
}
set channel [open $::env(ECO_TYPICAL_OUT) w]
dict for {name slew} $nets {
  puts $channel [list $name $slew]
}
close $channel
puts "eco_last_typical: $registers register clock pins, [dict size $nets] clock nets over 0.14 ns at tt"
