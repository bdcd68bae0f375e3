source $::env(BLOCK_DIR)/setup.tcl

# CORE CLOCK TRUNK
# The tree builder leaves the wire from the core_clk pin to its first branch point unbuffered,
# and that 0.4 pF took 1.2 ns at ss. Two large buffers take the clock from the pin along S23
# to the A/B gap, and the tree is built below the second.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

set port [$block findBTerm core_clk]
set pin_net [$port getNet]
set pin_box [$port getBBox]
set trunk_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

set sram_a [lindex [macro_instances sky130_sram_2kbyte_1rw1r_32x512_8 {^u_lane2\..*u_ram_a\.}] 0]
set sram_b [lindex [macro_instances sky130_sram_2kbyte_1rw1r_32x512_8 {^u_lane2\..*u_ram_b\.}] 0]
set gap_x [expr { ([[$sram_a getBBox] xMax] + [[$sram_b getBBox] xMin]) / 2 }]

set loads [$pin_net getITerms]
set net $pin_net
foreach {name x} [list core_clk_trunk_pin [expr { round(20 * $dbu) }] core_clk_trunk_gap $gap_x] {
  set buffer [odb::dbInst_create $block $trunk_master $name]
  $buffer setLocation $x $trunk_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
