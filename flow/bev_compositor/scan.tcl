# SCAN FLOPS
# Flops become scan flops here, so that every later timing step sees their setup and delay.
# The chains are stitched by location once the cells are placed.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# scan_replace takes sdfrbp for a reset flop whatever the dont-use list says. sdfrtp is the
# same flop without Q_N and 11% smaller, and swapMaster refuses masters whose pins differ, so
# each flop whose Q_N is unused is made again as sdfrtp on the same nets.
set block [ord::get_db_block]
set smaller [[ord::get_db] findMaster sky130_fd_sc_hd__sdfrtp_1]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sky130_fd_sc_hd__sdfrbp_1" || [[$inst findITerm Q_N] getNet] != "NULL" } {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $smaller $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
}
