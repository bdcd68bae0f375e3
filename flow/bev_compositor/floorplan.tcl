source $::env(BLOCK_DIR)/setup.tcl

# OUTLINE
set die_width  2375.0
set die_height 3800.0

set core_left   10.12                       ;# 22 sites
set core_bottom 10.88                       ;# 4 rows
set core_right  [expr { $die_width - $core_left }]
set core_top    [expr { $die_height - $core_bottom }]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $::env(PLATFORM_DIR)/make_tracks.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# PLL KEEP-OUT
# A square a fifth of the west edge on a side, closed to cells, wires and the grid on every layer.
set keepout [expr { $die_height / 5.0 }]
set keepout_dbu [expr { round($keepout * $dbu) }]
odb::dbBlockage_create $block 0 0 $keepout_dbu $keepout_dbu
foreach layer [[ord::get_db_tech] getLayers] {
  if { [$layer getType] == "ROUTING" } {
    odb::dbObstruction_create $block $layer 0 0 $keepout_dbu $keepout_dbu
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if { [$box yMin] >= $keepout_dbu } {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set skipped [expr { ($keepout_dbu - [$box xMin] + $site_width - 1) / $site_width }]
  set sites [expr { [$row getSiteCount] - $skipped }]
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set x [expr { [$box xMin] + $skipped * $site_width }]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_width
}

# WINDOW SRAMS
# Row k holds camera k's window, north to south. Rows 0 and 2 are mirrored so that their
# read data faces the sampler channel below them. W0 is 110 um high, because lane 0's write
# ports to two SRAMs overflow global routing in 58 um. The channels keep their heights when the
# outline changes, and the write channel above the keep-out takes up the difference.
set sram sky130_sram_2kbyte_1rw1r_32x512_8
lassign [macro_size $sram] sram_width sram_height
set macro_gap   60.0
set window_west [expr { $core_left + 0.46 * round((100.0 - $core_left) / 0.46) }]
set window_east [expr { $window_west + $sram_width + $macro_gap }]
set window_east [expr { $core_left + 0.46 * round(($window_east - $core_left) / 0.46) }]
set channels    {350.0 200.0 350.0 0.0}   ;# S01, W12, S23 below rows 0, 1, 2

set row_top [expr { $die_height - 120.0 }]         ;# W0 above row 0
set row_bottoms {}
foreach lane {0 1 2 3} channel $channels {
  set orient [expr { $lane % 2 == 0 ? "MX" : "R0" }]
  set bottom [macro_bottom_on_gcells $sram $row_top $orient]
  place_macro_row $sram [list "^u_lane$lane\\..*u_ram_a\\." "^u_lane$lane\\..*u_ram_b\\."] \
    [list $window_west $window_east] $bottom $orient
  lappend row_bottoms $bottom
  set row_top [expr { $bottom - $channel }]
}

# A/B GAPS
# The placer filled the 60 um gaps between A and B with logic, and global routing overflowed
# at their mouths. Soft blockages keep global placement out of them, and repair buffers may
# still go there.
foreach bottom $row_bottoms {
  set blockage [odb::dbBlockage_create $block \
    [expr { round(($window_west + $sram_width) * $dbu) }] [expr { round($bottom * $dbu) }] \
    [expr { round($window_east * $dbu) }] [expr { round(($bottom + $sram_height) * $dbu) }]]
  $blockage setSoft
}

set lane3_channel [expr { [lindex $row_bottoms 3] - $keepout }]
if { $lane3_channel < 120.0 } {
  utl::error FLW 903 "Write channel W3 above the keep-out is only $lane3_channel um high."
}

# ALPHA SRAM
set alpha_west [expr { $core_left + 0.46 * round(($keepout + $macro_gap - $core_left) / 0.46) }]
place_macro_row $sram {^u_alpha_store\..*u_macro} [list $alpha_west] \
  [macro_bottom_on_gcells $sram $keepout R0] R0

# PINS
# Each lane's pins sit at its write channel with PCLK in the middle of its group.
proc lane_pins { lane } {
  return [concat [lrange [bus_bits cam_data$lane 8] 0 3] cam_hsync$lane cam_pclk$lane cam_vsync$lane \
    [lrange [bus_bits cam_data$lane 8] 4 7] cam_fsync$lane]
}

set row_tops {}
foreach bottom $row_bottoms {
  lappend row_tops [expr { $bottom + $sram_height }]
}
set w12_middle [expr { ([lindex $row_bottoms 1] + [lindex $row_tops 2]) / 2.0 }]
set s23_middle [expr { ([lindex $row_bottoms 2] + [lindex $row_tops 3]) / 2.0 }]

place_pin_span [lane_pins 0] west [expr { [lindex $row_tops 0] + 5.0 }] [expr { $core_top - 5.0 }]
place_pin_span [lane_pins 1] west [expr { $w12_middle + 10.0 }] [expr { [lindex $row_bottoms 1] - 10.0 }]
place_pin_span [lane_pins 2] west [expr { [lindex $row_tops 2] + 10.0 }] [expr { $w12_middle - 10.0 }]
place_pin_span [lane_pins 3] west [expr { $keepout + 10.0 }] [expr { min($keepout + 90.0, [lindex $row_bottoms 3] - 10.0) }]
place_pin_span {core_rst_n core_clk} west [expr { $s23_middle - 10.0 }] [expr { $s23_middle + 10.0 }]

set stream_pins [concat out_ready [bus_bits out_data 64] out_valid]
set stream_span [expr { 5.0 * [llength $stream_pins] }]
place_pin_span $stream_pins east [expr { ($die_height - $stream_span) / 2.0 }] \
  [expr { ($die_height + $stream_span) / 2.0 }]

set host_pins [concat irq apb_pslverr apb_pready [bus_bits apb_prdata 32] apb_clk apb_rst_n \
  apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 12] [bus_bits apb_pwdata 32]]
place_pin_span $host_pins north [expr { $die_width / 2.0 }] [expr { $core_right - 20.0 }]

set test_pins [concat test_mode scan_en [bus_bits scan_in 8] [bus_bits scan_out 8]]
place_pin_span $test_pins south [expr { $alpha_west }] [expr { $alpha_west + 10.0 * [llength $test_pins] }]
