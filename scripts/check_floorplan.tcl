set project [file normalize [file join [file dirname [info script]] ..]]
if { ![info exists ::env(DB)] } {
  puts "FAIL: DB names no database"
  exit 1
}
# The stage picks the utilization bound: the globally placed database or the routed block.
if { ![info exists ::env(STAGE)] || $::env(STAGE) ni {placed routed} } {
  puts "FAIL: STAGE must be placed or routed"
  exit 1
}
set stage $::env(STAGE)
set failures 0
proc fail { message } {
  puts "FAIL: $message"
  incr ::failures
}

# FLOW SETTINGS
set settings [dict create]
set config [open $project/flow/config.mk]
foreach line [split [read $config] "\n"] {
  if { [regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
    dict set settings $name $value
  }
}
close $config
foreach {name allowed} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4 MIN_CLK_ROUTING_LAYER {met1 met2 met3 met4}} {
  if { ![dict exists $settings $name] } {
    fail "flow/config.mk does not set $name"
  } elseif { [dict get $settings $name] ni $allowed } {
    fail "$name is [dict get $settings $name], not [join $allowed { or }]"
  }
}

read_db $::env(DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { value } {
  return [expr { $value / double($::dbu) }]
}

set top_signal_level [[$tech findLayer met4] getRoutingLevel]
if { [$block getMaxRoutingLayer] != $top_signal_level } {
  fail "the database routes signals up to routing level [$block getMaxRoutingLayer], not met4"
}
if { [$block getMinRoutingLayer] != [[$tech findLayer met1] getRoutingLevel] } {
  fail "the database routes signals from routing level [$block getMinRoutingLayer], not met1"
}

# STAGE
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
    set routed 1
    break
  }
}
if { $routed != ($stage == "routed") } {
  fail "the database is [expr { $routed ? "routed" : "not routed" }], but STAGE is $stage"
}

# PLL KEEP-OUT
set keepout [expr { round([um [$die yMax]] / 5.0 * $dbu) }]
proc in_keepout { box } {
  return [expr { [$box xMin] < $::keepout && [$box yMin] < $::keepout }]
}
# The routed shapes of a signal net. dbWire offers them to Tcl only through the path iterator.
proc wire_shapes { wire } {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $path_shape] } {
      set shape [$path_shape cget -shape]
      lappend shapes [list [$shape xMin] [$shape yMin] [$shape isVia] \
        [expr { [$shape isVia] ? "" : [[$shape getTechLayer] getName] }] \
        [expr { [$shape isVia] ? 0 : [[$shape getTechLayer] getRoutingLevel] }]]
    }
  }
  return $shapes
}
proc covers_keepout { box } {
  return [expr { [$box xMin] <= [[$::block getDieArea] xMin] && [$box yMin] <= [[$::block getDieArea] yMin]
    && [$box xMax] >= $::keepout && [$box yMax] >= $::keepout }]
}

set placement_blocked 0
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] && [covers_keepout [$blockage getBBox]] } {
    set placement_blocked 1
  }
}
if { !$placement_blocked } {
  fail "no hard placement blockage covers the keep-out"
}
foreach layer [$tech getLayers] {
  if { [$layer getType] != "ROUTING" } {
    continue
  }
  set covered 0
  foreach obstruction [$block getObstructions] {
    if { [[$obstruction getBBox] getTechLayer] == $layer && [covers_keepout [$obstruction getBBox]] } {
      set covered 1
    }
  }
  if { !$covered } {
    fail "no routing obstruction covers the keep-out on [$layer getName]"
  }
}
foreach row [$block getRows] {
  if { [in_keepout [$row getBBox]] } {
    fail "row [$row getName] reaches into the keep-out"
  }
}
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && [in_keepout [$inst getBBox]] } {
    fail "instance [$inst getName] lies in the keep-out"
  }
}
foreach net [$block getNets] {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    foreach shape [wire_shapes $wire] {
      lassign $shape x y
      if { $x < $::keepout && $y < $::keepout } {
        fail "net [$net getName] has a wire in the keep-out"
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { [in_keepout $box] } {
        fail "supply net [$net getName] has a wire in the keep-out"
        break
      }
    }
  }
}

# SRAM ROWS AND ORIENTATION
set sram sky130_sram_2kbyte_1rw1r_32x512_8
set macro_area 0
set window [dict create]
set alpha {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $sram } {
    continue
  }
  set box [$inst getBBox]
  set macro_area [expr { $macro_area + [$box getDX] * double([$box getDY]) }]
  set name [$inst getName]
  if { [regexp {^u_lane([0-3])\..*u_ram_([ab])\.} $name -> lane bank] } {
    dict set window $lane $bank $inst
    set expected [expr { $lane % 2 == 0 ? "MX" : "R0" }]
  } elseif { [regexp {^u_alpha_store\.} $name] } {
    set alpha $inst
    set expected R0
  } else {
    fail "SRAM $name belongs to no window or alpha store"
    continue
  }
  if { [$inst getOrient] != $expected } {
    fail "SRAM $name is in [$inst getOrient], not $expected"
  }
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "SRAM $name is [$inst getPlacementStatus], not fixed"
  }
}
foreach lane {0 1 2 3} {
  foreach bank {a b} {
    if { ![dict exists $window $lane $bank] } {
      fail "lane $lane has no window SRAM $bank"
    }
  }
}
if { $alpha == {} } {
  fail "the alpha store has no SRAM"
}
if { [dict size $window] != 4 || $alpha == {} } {
  puts "FAIL: $failures check(s) failed"
  exit 1
}
foreach lane {0 1 2 3} {
  set box_a [[dict get $window $lane a] getBBox]
  set box_b [[dict get $window $lane b] getBBox]
  if { [$box_a xMax] >= [$box_b xMin] || [$box_a yMin] != [$box_b yMin] } {
    fail "lane $lane window SRAMs are not one row with A west of B"
  }
  if { $lane > 0 } {
    set above [[dict get $window [expr { $lane - 1 }] a] getBBox]
    if { [$box_a yMax] >= [$above yMin] } {
      fail "window row $lane is not south of row [expr { $lane - 1 }]"
    }
  }
}
set alpha_box [$alpha getBBox]
if { [$alpha_box xMin] < $keepout || [$alpha_box yMax] > [[[dict get $window 3 a] getBBox] yMin] } {
  fail "the alpha SRAM is not in the south band east of the keep-out"
}

# PINS
proc row_box { lane } {
  return [[dict get $::window $lane a] getBBox]
}
set w12_middle [expr { ([[row_box 1] yMin] + [[row_box 2] yMax]) / 2 }]
set s23_low [[row_box 3] yMax]
set s23_high [[row_box 2] yMin]
set spans [dict create]
dict set spans 0 [list west [[row_box 0] yMax] [$core yMax]]
dict set spans 1 [list west $w12_middle [[row_box 1] yMin]]
dict set spans 2 [list west [[row_box 2] yMax] $w12_middle]
dict set spans 3 [list west $keepout [[row_box 3] yMin]]
set stream_half [expr { [$die yMax] / 10 }]
proc expected_span { name } {
  if { [regexp {^cam_(pclk|data|hsync|vsync|fsync)([0-3])} $name -> kind lane] } {
    return [dict get $::spans $lane]
  }
  switch -regexp -- $name {
    {^(core_clk|core_rst_n)$} { return [list west $::s23_low $::s23_high] }
    {^out_} {
      set middle [expr { [$::die yMax] / 2 }]
      return [list east [expr { $middle - $::stream_half }] [expr { $middle + $::stream_half }]]
    }
    {^(apb_|irq$)} { return [list north [expr { [$::die xMax] / 2 }] [$::die xMax]] }
    {^(test_mode|scan_)} { return [list south $::keepout [$::die xMax]] }
  }
  return {}
}

set pin_count 0
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  incr pin_count
  set name [$bterm getName]
  set span [expected_span $name]
  if { $span == {} } {
    fail "pin $name belongs to no pin group"
    continue
  }
  lassign $span side low high
  set pins [$bterm getBPins]
  if { [llength $pins] == 0 } {
    fail "pin $name is not placed"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if { $layer ni {met2 met3} } {
        fail "pin $name is on $layer, not met2 or met3"
      }
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      switch $side {
        west  { set on_side [expr { [$box xMin] <= [$die xMin] }]; set along $y }
        east  { set on_side [expr { [$box xMax] >= [$die xMax] }]; set along $y }
        south { set on_side [expr { [$box yMin] <= [$die yMin] }]; set along $x }
        north { set on_side [expr { [$box yMax] >= [$die yMax] }]; set along $x }
      }
      if { !$on_side } {
        fail "pin $name is not on the $side edge"
      } elseif { $along < $low || $along > $high } {
        fail "pin $name at [um $along] um lies outside its span [um $low] to [um $high] um on the $side edge"
      }
    }
  }
}
if { $pin_count != 218 } {
  fail "the block has $pin_count signal pins, not 218"
}

# SIGNALS ON MET1 TO MET4
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  foreach shape [wire_shapes $wire] {
    lassign $shape x y is_via layer level
    if { !$is_via && $level > $top_signal_level } {
      fail "net [$net getName] has a wire on $layer"
      break
    }
  }
}

# SCAN CHAINS
# Each chain is followed from scan_in[k] along SCD pins and lockup latches, through any
# buffer, inverter or delay cell that repair put on the way, until it reaches a port.
proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc chain_sinks { start } {
  set found {}
  set pending [list $start]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match {scan_out*} [$bterm getName]] } {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if { $pin == "SCD" } {
        lappend found [list flop $inst]
      } elseif { [regexp {__dlxtn_} $master] && $pin == "D" } {
        lappend found [list lockup $inst]
      } elseif { [regexp {__(buf|clkbuf|inv|clkinv|clkinvlp|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $master] } {
        set next [output_net $inst]
        if { $next != "NULL" } {
          lappend pending $next
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^sky130_fd_sc_hd__s(e)?df} $master] } {
    incr scan_flops
  } elseif { [regexp {^sky130_fd_sc_hd__e?df} $master] } {
    fail "flop [$inst getName] ($master) is not a scan flop"
  }
}

set chain_count 8
set lengths {}
set lockup_count 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    fail "chain $chain has no scan_in\[$chain\] net"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set last "scan_in\[$chain\]"
  set length 0
  set lockups 0
  set ending ""
  while { $ending == "" } {
    set sinks [chain_sinks $net]
    if { [llength $sinks] != 1 } {
      set names {}
      foreach sink $sinks {
        lassign $sink kind object
        lappend names [expr { $kind == "port" ? $object : [$object getName] }]
      }
      set ending [expr { [llength $sinks] == 0 ? "stops at $last" : "forks at $last into [join $names {, }]" }]
      break
    }
    lassign [lindex $sinks 0] kind object
    if { $kind == "port" } {
      set ending [expr { $object == "scan_out\[$chain\]" ? "ok" : "ends on $object" }]
      break
    }
    set name [$object getName]
    if { [info exists chain_of($name)] } {
      set ending "reaches $name a second time (chain $chain_of($name))"
      break
    }
    set chain_of($name) $chain
    set last $name
    if { $kind == "flop" } {
      incr length
      set net [[$object findITerm Q] getNet]
    } else {
      incr lockups
      set net [output_net $object]
    }
    if { $net == "NULL" } {
      set ending "stops at $last (output not connected)"
    }
  }
  puts "chain $chain: $length flops, $lockups lockup latches"
  if { $ending != "ok" } {
    fail "chain $chain $ending after $length flops, not at scan_out\[$chain\]"
  }
  lappend lengths $length
  incr lockup_count $lockups
}

# The stitching cuts the placement order into chains of one length, and the last chain
# takes the rest.
set chained [tcl::mathop::+ {*}$lengths]
set full [expr { ($scan_flops + $chain_count - 1) / $chain_count }]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set expected [expr { $chain < $chain_count - 1 ? $full : $scan_flops - ($chain_count - 1) * $full }]
  if { [lindex $lengths $chain] != $expected } {
    fail "chain $chain has [lindex $lengths $chain] flops, not $expected of $scan_flops scan flops"
  }
}
if { $chained != $scan_flops } {
  fail "the chains hold $chained of $scan_flops scan flops"
}
puts "chains: $chain_count, $chained of $scan_flops scan flops, $lockup_count lockup latches"

# UTILIZATION
# Cells with taps, without fill and decap, plus the macros, over the core less the keep-out.
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] == "CORE_SPACER" || [regexp {__(fill|decap)} [$master getName]] } {
    continue
  }
  set cell_area [expr { $cell_area + [$master getWidth] * double([$master getHeight]) }]
}
set overlap_x [expr { max(0, min($keepout, [$core xMax]) - [$core xMin]) }]
set overlap_y [expr { max(0, min($keepout, [$core yMax]) - [$core yMin]) }]
set free_area [expr { [$core dx] * double([$core dy]) - $overlap_x * double($overlap_y) }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $free_area }]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core less keep-out %.0f um2)" $utilization \
  [expr { $cell_area / $dbu / $dbu }] [expr { $macro_area / $dbu / $dbu }] [expr { $free_area / $dbu / $dbu }]]

# The stages after global placement add 1.9 to 2.4 points, so the placed block has a band of
# its own (specification, Floorplan).
set bounds [dict create placed {40.6 45.1} routed {43.0 47.0}]
lassign [dict get $bounds $stage] low high
if { $utilization < $low || $utilization > $high } {
  fail [format "utilization is %.1f%%, outside %.1f to %.1f%% for the %s block" $utilization $low $high $stage]
}

if { $failures > 0 } {
  puts "FAIL: $failures check(s) failed"
  exit 1
}
puts "PASS: $stage block, keep-out, SRAM rows, pins, layers, scan chains and utilization"
