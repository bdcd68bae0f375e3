#!/bin/sh
set -eu

input=${1:-}
if [ -n "$input" ]; then
    input=$(realpath "$input")
fi
cd "$(dirname "$0")/.."
out=${OUT:-build/scan}
kit=$PDK_ROOT/sky130A/libs.ref
cells=$kit/sky130_fd_sc_hd/verilog
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/sky130hd}
mkdir -p "$out"

fail() {
    echo "scan_shift: FAIL $*"
    exit 1
}

for tool in openroad iverilog vvp timeout; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done

# DESIGN
input=${input:-build/flow/results/sky130hd/bev_compositor/base/3_place.odb}
[ -f "$input" ] || fail "no database or netlist $input"
case "$input" in
    *.odb | *.v) ;;
    *) fail "$input is neither an .odb database nor a .v netlist" ;;
esac

# CHAIN TRACE
# Each chain is followed from scan_in[k] along SCD pins, lockup latches and any buffers or
# inverters that repair put on the way, until it reaches a port.
cat > "$out/trace.tcl" << 'EOF'
set input $::env(SCAN_INPUT)
if { [string match *.odb $input] } {
  read_db $input
  write_verilog $::env(SCAN_FULL_NETLIST)
} else {
  read_lef $::env(SCAN_PLATFORM)/lef/sky130_fd_sc_hd.tlef
  read_lef $::env(SCAN_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
  read_lef $::env(SCAN_KIT)/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
  read_verilog $input
  link_design bev_compositor
}
set block [ord::get_db_block]

proc trace_fail { message } {
  puts "trace: $message"
  exit 1
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Next chain members behind a net, as {kind object inverted}.
proc scan_sinks { start } {
  set found {}
  set pending [list [list $start 0]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" && [string match {scan_out*} [$bterm getName]] } {
        lappend found [list port [$bterm getName] $inverted]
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
        lappend found [list flop $inst $inverted]
      } elseif { [regexp {__dlxtn_} $master] && $pin == "D" } {
        lappend found [list lockup $inst $inverted]
      } elseif { [regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $master] } {
        set next [output_net $inst]
        if { $next != "NULL" } {
          lappend pending [list $next $inverted]
        }
      } elseif { [regexp {__(inv|clkinv|clkinvlp)_[0-9]+$} $master] } {
        set next [output_net $inst]
        if { $next != "NULL" } {
          lappend pending [list $next [expr { !$inverted }]]
        }
      }
    }
  }
  return $found
}

# FLOPS
set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^sky130_fd_sc_hd__(s?e?df)} [[$inst getMaster] getName]] } {
    lappend flops $inst
  }
}
if { [llength $flops] == 0 } {
  trace_fail "the design has no flops"
}

# CHAINS
set lengths {}
set inversions {}
for { set chain 0 } { $chain < 8 } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    trace_fail "chain $chain has no scan_in\[$chain\] net"
  }
  set net [$port getNet]
  set last "scan_in\[$chain\]"
  set length 0
  set lockups 0
  set inverted 0
  while { 1 } {
    set sinks [scan_sinks $net]
    if { [llength $sinks] == 0 } {
      trace_fail "chain $chain stops after $length flops at $last: no scan input, lockup latch or scan_out follows"
    }
    if { [llength $sinks] > 1 } {
      set names {}
      foreach sink $sinks {
        set object [lindex $sink 1]
        lappend names [expr { [lindex $sink 0] == "port" ? $object : [$object getName] }]
      }
      trace_fail "chain $chain forks after $length flops at $last into [join $names {, }]"
    }
    lassign [lindex $sinks 0] kind object step
    set inverted [expr { $inverted ^ $step }]
    if { $kind == "port" } {
      if { $object != "scan_out\[$chain\]" } {
        trace_fail "chain $chain ends on $object instead of scan_out\[$chain\]"
      }
      break
    }
    if { [info exists member([$object getName])] } {
      trace_fail "chain $chain reaches [$object getName] a second time"
    }
    set member([$object getName]) $chain
    set last [$object getName]
    if { $kind == "flop" } {
      incr length
      set net [[$object findITerm Q] getNet]
    } else {
      incr lockups
      set net [output_net $object]
    }
    if { $net == "NULL" } {
      trace_fail "chain $chain stops at $last, whose Q is not connected"
    }
  }
  puts "trace: chain $chain has $length flops and $lockups lockup latches[expr { $inverted ? ", inverting" : "" }]"
  lappend lengths $length
  lappend inversions $inverted
}

# FLOPS OUTSIDE THE CHAINS
set outside {}
foreach inst $flops {
  if { ![info exists member([$inst getName])] } {
    lappend outside [$inst getName]
  }
}
if { [llength $outside] > 0 } {
  trace_fail "[llength $outside] of [llength $flops] flops are in no chain, for example [join [lrange $outside 0 4] {, }]"
}
puts "trace: all [llength $flops] flops are in the chains"

# SHIFT CONE
# Only the cells that reach a clock, enable, reset or SCD pin of a register, a latch, a clock
# gate or scan_out are kept for the simulation. The flops' D pins are left undriven, so a flop
# that does not shift sees an unknown value instead of its functional input.
proc kept_inputs { inst } {
  set master [[$inst getMaster] getName]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    if { [regexp {^sky130_fd_sc_hd__(s?e?df)} $master] && [[$iterm getMTerm] getName] in {D DE} } {
      continue
    }
    lappend inputs [$iterm getNet]
  }
  return $inputs
}

set pending {}
foreach inst [$block getInsts] {
  if { [regexp {^sky130_fd_sc_hd__(s?e?df|dlx|dlr|dlclkp|sdlclkp)} [[$inst getMaster] getName]] } {
    set kept([$inst getName]) 1
    lappend pending {*}[kept_inputs $inst]
  }
}
for { set chain 0 } { $chain < 8 } { incr chain } {
  lappend pending [[$block findBTerm "scan_out\[$chain\]"] getNet]
}
while { [llength $pending] > 0 } {
  set net [lindex $pending end]
  set pending [lreplace $pending end end]
  if { [info exists seen([$net getName])] } {
    continue
  }
  set seen([$net getName]) 1
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set inst [$iterm getInst]
      if { ![info exists kept([$inst getName])] } {
        set kept([$inst getName]) 1
        lappend pending {*}[kept_inputs $inst]
      }
    }
  }
}
set removed 0
foreach inst [$block getInsts] {
  if { ![info exists kept([$inst getName])] } {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "trace: [array size kept] cells reach the shift path, $removed others are left out of the simulation"
write_verilog $::env(SCAN_NETLIST)

set file [open $::env(SCAN_CHAINS) w]
foreach value [concat $lengths $inversions] {
  puts $file [format %x $value]
}
close $file
EOF

rm -f "$out/chains.hex" "$out/shift_cone.v"
status=0
SCAN_INPUT=$input SCAN_FULL_NETLIST=$out/bev_compositor.v SCAN_NETLIST=$out/shift_cone.v SCAN_CHAINS=$out/chains.hex \
    SCAN_PLATFORM=$platform SCAN_KIT=$kit \
    timeout 300 openroad -no_init -no_splash -threads 2 -exit "$out/trace.tcl" > "$out/trace.log" 2>&1 || status=$?
grep '^trace:' "$out/trace.log" || true
[ $status = 0 ] || fail "the chain trace stopped with status $status, see $out/trace.log"
[ -s "$out/chains.hex" ] && [ -s "$out/shift_cone.v" ] || fail "the chain trace wrote no chain lengths, see $out/trace.log"

# SRAM MODEL
# Icarus rejects the kit's SRAM model as it stands, because its display lines use the memory
# before it is declared. A run-time copy declares it first and turns the read messages off.
sram=$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
awk '/^reg \[DATA_WIDTH-1:0\] +mem \[0:RAM_DEPTH-1\];/ { next }
     { print }
     /^  output \[DATA_WIDTH-1:0\] dout1;/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }' "$sram" |
    sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' > "$out/sram.v"
[ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$out/sram.v")" = 1 ] || fail "the SRAM model no longer has the expected memory declaration"
grep -q 'parameter VERBOSE = 0 ;' "$out/sram.v" || fail "the SRAM model no longer has the expected VERBOSE parameter"

# SIMULATION
# The scan enable buffers carry the names of the nets that they drive, which Verilog does not
# allow in one scope, so the simulated copy renames those instances.
awk 'NR == FNR { if ($1 == "wire") { name = $NF; sub(/;$/, "", name); wire[name] = 1 } next }
     /^ *sky130_fd_sc_hd__[a-z0-9_]+ [^ ]+ +\(/ && ($2 in wire) { sub(" " $2 " ", " " $2 "_cell ") }
     { print }' "$out/shift_cone.v" "$out/shift_cone.v" > "$out/simulated.v"

# The unit delay sits on the flops and latches only, so that every register behind the
# zero-delay clock buffers and gates samples the old value.
iverilog -g2012 -DFUNCTIONAL '-DUNIT_DELAY=#1' -s scan_shift_tb -o "$out/scan_shift.vvp" \
    tests/scan_shift_tb.v "$out/simulated.v" "$out/sram.v" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    > "$out/compile.log" 2>&1 || fail "Icarus could not build the bench, see $out/compile.log"

status=0
timeout 900 vvp -n "$out/scan_shift.vvp" "+chains=$out/chains.hex" > "$out/scan_shift.log" 2>&1 || status=$?
[ $status = 0 ] || fail "the simulation stopped with status $status, see $out/scan_shift.log"
grep '^scan_shift: chain' "$out/scan_shift.log" | head -32
verdict=$(grep '^scan_shift: \(PASS\|FAIL\)' "$out/scan_shift.log" | tail -1)
[ -n "$verdict" ] || fail "the simulation gave no verdict, see $out/scan_shift.log"
echo "$verdict"
[ "${verdict#scan_shift: PASS}" != "$verdict" ] || exit 1
