# ROLE block times the routed block and writes its slack to REFERENCE. ROLE view times the
# Liberty view in a wrapper and compares it with REFERENCE.
set margin 0.025 ;# ns, half the hold uncertainty
set ports {cam_data0[0] out_valid out_ready apb_paddr[2] apb_prdata[0]}
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set role $::env(ROLE)
set work [file dirname $::env(REFERENCE)]

proc stop {message} {
  puts "check_timing_model: FAIL $message"
  exit 1
}

# CONSTRAINTS
# Both sides count the port delays from the clock's edge at the block pin, because the mean arrival
# at the registers, which the mode SDC refers to, does not exist inside a Liberty view. The view
# already carries the block's derates, so they are left out on its side.
set input [open $::env(SDC)]
set text [read $input]
close $input
set edited {}
foreach line [split $text "\n"] {
  if { [string match "source */signoff/sdc.tcl" $line] } {
    continue
  }
  if { $role eq "view" && [string match "set_timing_derate *" $line] } {
    continue
  }
  lappend edited $line
}
set probe_sdc $work/probe_$role.[file tail $::env(SDC)]
set output [open $probe_sdc w]
puts $output [join $edited "\n"]
close $output
proc at_mean_arrival {clock} {
  return [list -clock $clock]
}

# DESIGN
if { $role eq "block" } {
  read_db $::env(DB)
  read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$::env(CORNER).lib
  read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
} else {
  if { [catch { read_liberty $::env(LIBERTY) } message] } {
    stop "$::env(LIBERTY) does not load: $message"
  }

  # Wrapper with one instance of the view, its ports named as the block's
  set input [open $::env(LIBERTY)]
  set text [read $input]
  close $input
  if { ![regexp {cell\s*\(\s*"?(\w+)"?\s*\)} $text -> cell] } {
    stop "$::env(LIBERTY) has no cell"
  }
  set declarations {}
  set connections {}
  foreach {- name} [regexp -all -inline {\n    bus\("(\w+)"\) \{} $text] {
    if { ![regexp "type \\(\"$name\"\\) \{\[^\}\]*bit_from : (\\d+);\[^\}\]*bit_to : (\\d+);" $text -> from to] ||
         ![regexp "\n    bus\\(\"$name\"\\) \{\[^\}\]*direction : (\\w+);" $text -> direction] } {
      stop "bus $name of the view has no range or direction"
    }
    lappend declarations "$direction \[$from:$to\] $name;"
    lappend connections ".$name\($name\)"
  }
  foreach {- name direction} [regexp -all -inline {\n    pin\("(\w+)"\) \{\s*direction : (\w+);} $text] {
    if { $name in {VDD VSS} } {
      continue
    }
    lappend declarations "$direction $name;"
    lappend connections ".$name\($name\)"
  }
  set wrapper $work/wrapper_[file rootname [file tail $::env(LIBERTY)]].v
  set output [open $wrapper w]
  puts $output "module wrapper ([join [lmap connection $connections { regsub {^\.(\w+)\(.*$} $connection {\1} }] {, }]);"
  puts $output "  [join $declarations "\n  "]"
  puts $output "  $cell block ([join $connections {, }]);"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper
  if { [catch { link_design wrapper } message] } {
    stop "the wrapper of $::env(LIBERTY) does not link: $message"
  }
}

set ::clock_tree_built 1
source $probe_sdc
if { $role eq "block" } {
  read_spef $::env(SPEF)
}

# SLACK AT THE PORTS
proc port_slacks {ports} {
  set measured {}
  foreach port $ports {
    set object [get_ports $port]
    if { [llength $object] != 1 } {
      stop "no port $port"
    }
    set from_or_to [expr { [get_property $object direction] eq "input" ? "-from" : "-to" }]
    foreach side {max min} {
      set path_end [lindex [find_timing_paths $from_or_to $object -path_delay $side -group_path_count 1] 0]
      if { $path_end eq "" } {
        dict set measured "$port $side" none
      } else {
        dict set measured "$port $side" [format %.4f [get_property $path_end slack]]
      }
    }
  }
  return $measured
}

# write_timing_model leaves set_timing_derate out of the view, so the view is compared with the
# block timed without derates. The block's slack with them shows what the view leaves out.
if { $role eq "block" } {
  set derated [port_slacks $ports]
  foreach side {-early -late} {
    foreach kind {-cell_delay -net_delay} {
      set_timing_derate $side 1.0 $kind
    }
    set_timing_derate $side 1.0 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
  }
  set measured [port_slacks $ports]
  set output [open $::env(REFERENCE) w]
  dict for {key slack} $measured {
    puts $output "$key $slack [dict get $derated $key]"
  }
  close $output
  puts "check_timing_model: routed block at $::env(CORNER), [file tail $::env(SDC)], into $::env(REFERENCE)"
  exit 0
}
set measured [port_slacks $ports]

# COMPARISON
if { [catch { open $::env(REFERENCE) } input] } {
  stop "no timing of the routed block: $input"
}
set reference {}
foreach line [split [string trim [read $input]] "\n"] {
  if { [llength $line] != 4 } {
    stop "unparsed line '$line' in $::env(REFERENCE)"
  }
  dict set reference "[lindex $line 0] [lindex $line 1]" [lrange $line 2 3]
}
close $input

set failures 0
set widest 0.0
puts [format "%-14s %-4s %10s %10s %8s      %10s %8s" port side block view "diff ns" derated "view off"]
dict for {key slack} $measured {
  if { ![dict exists $reference $key] } {
    puts "check_timing_model: FAIL $key has no timing of the routed block"
    incr failures
    continue
  }
  lassign [dict get $reference $key] expected derated
  if { $expected eq "none" || $slack eq "none" } {
    puts [format "%-14s %-4s %10s %10s %8s  FAIL untimed" {*}$key $expected $slack -]
    incr failures
    continue
  }
  set difference [expr { $slack - $expected }]
  set verdict [expr { abs($difference) <= $margin ? "ok  " : "FAIL" }]
  if { $verdict eq "FAIL" } {
    incr failures
  }
  set derate_gap [expr { $slack - $derated }]
  set widest [expr { max($widest, $derate_gap) }]
  puts [format "%-14s %-4s %10.4f %10.4f %+8.4f %s %10.4f %+8.4f" {*}$key $expected $slack $difference $verdict $derated $derate_gap]
}
puts [format "check_timing_model: %s against the routed block at %s, margin %.3f ns; the derates that the view leaves out are worth up to %.3f ns of slack here" \
  $::env(LIBERTY) $::env(CORNER) $margin $widest]
if { $failures } {
  puts "check_timing_model: FAIL"
  exit 1
}
puts "check_timing_model: PASS"
