# Clock path from the core_clk pin to one sink, stage by stage, at one corner: each cell's
# delay, its output net's capacitance and the slew at each pin. A report, not a check.
# Usage: DB=... CORNER=ss|ff [SPEF=...] [SINK=inst/pin] openroad -no_init -exit scripts/clock_path.tcl
# Without SINK, the latest core_clk register clock pin is taken.

proc fail {message} {
    puts "clock_path: FAIL $message"
    exit 1
}
foreach key {DB CORNER} {
    if {![info exists ::env($key)]} { fail "$key is not set" }
}
set kit $::env(PDK_ROOT)/sky130A/libs.ref
switch $::env(CORNER) {
    ss { set corner ss_100C_1v60 }
    ff { set corner ff_n40C_1v95 }
    default { fail "unknown corner $::env(CORNER)" }
}
if {[catch {read_db $::env(DB)} message]} { fail "cannot read $::env(DB): $message" }
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set ::clock_tree_built 1
source flow/constraints/bev_compositor.func.sdc
if {[info exists ::env(SPEF)]} {
    if {[catch {read_spef $::env(SPEF)} message]} { fail "cannot read $::env(SPEF): $message" }
    puts "clock_path: $corner, extracted parasitics from $::env(SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    puts "clock_path: $corner, parasitics estimated from placement"
}

# The sink: given, or the latest clock pin of a core_clk register
if {[info exists ::env(SINK)]} {
    set sink [get_pins $::env(SINK)]
} else {
    set latest -1
    foreach pin [all_registers -clock_pins -clock core_clk] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF" && $arrival > $latest} {
            set latest $arrival
            set sink $pin
        }
    }
    if {$latest < 0} { fail "no core_clk register has an arrival" }
}
puts "clock_path: sink [get_full_name $sink]"

# Stage table: the capture clock path of the worst hold path into the sink's register, which
# takes the late clock arrival, expanded cell by cell with each net's capacitance and each
# pin's slew
set inst [get_cells -of_objects $sink]
set data [get_pins -quiet -of_objects $inst -filter "direction == input && is_clock == 0"]
set data [lsearch -all -inline -not -regexp [lmap pin $data { get_full_name $pin }] {/(CLK|GATE_N|GATE)$}]
if {[llength $data] == 0} { fail "the sink's cell has no data input" }
report_checks -path_delay min -to [get_pins [lindex $data 0]] -format full_clock_expanded \
    -fields {cap slew fanout} -digits 3
exit 0
