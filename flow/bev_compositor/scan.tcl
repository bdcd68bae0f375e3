# SCAN FLOPS
# Flops become scan flops here, so that every later timing step sees their setup and delay.
# The chains are stitched by location once the cells are placed.
set_dft_config -max_chains 8 -clock_mixing clock_mix
scan_replace

# scan_replace picks sdfrbp, which carries an unused Q_N; sdfrtp is the same flop 11% smaller.
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regsub {__sdfrbp_} $name {__sdfrtp_} smaller] || [[$inst findITerm Q_N] getNet] != "NULL" } {
    continue
  }
  set master [$db findMaster $smaller]
  if { $master != "NULL" } {
    $inst swapMaster $master
  }
}
