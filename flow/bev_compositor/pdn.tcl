# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The feed is on met5 at the west and east edges, so the horizontal met5 straps carry the
# block's current to the middle. With an estimated I = 65 mA (40 mW of logic, 9 x 8.3 mW of SRAM),
# a span W fed at both ends and straps of width w at pitch p over the height H, the drop at the
# middle is I * W * 0.0285 ohm/sq * p / (8 * H * w), or 0.15 mV * p / w for an outline of 1.6:1.
# At 1.6 um every 54.4 um that is 5 mV of the 54 mV (3% of 1.8 V) for each rail. The met4
# straps only feed the met1 rails, which lose microvolts over 109 um, so they stand far apart
# to leave met4 to signals.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 108.8 -offset 54.4
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 54.4 -offset 27.2 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM GRIDS
# The core grid's met5 straps pass over each SRAM and drop onto its met4 supply ring.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells sky130_sram_2kbyte_1rw1r_32x512_8 \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
