set spread_limit 0.80

proc fail {message} {
    puts "lane_report: FAIL $message"
    exit 1
}

# CORNERS

# DB names a database with a built tree, SPEF_SS and SPEF_FF its extracted parasitics. Each corner
# is read in a session of its own, because a clock's latency mixes corners when several are loaded.
if {![info exists ::env(CORNER)]} {
    if {![info exists ::env(DB)]} {
        fail "DB names no database"
    }
    set failed 0
    foreach corner {ss ff} {
        set ::env(CORNER) $corner
        if {[catch {exec openroad -no_init -exit [info script] >@ stdout 2>@ stderr}]} {
            set failed 1
        }
    }
    puts [expr {$failed ? "lane_report: FAIL" : "lane_report: PASS"}]
    exit $failed
}

set kit $::env(PDK_ROOT)/sky130A/libs.ref
switch $::env(CORNER) {
    ss { set corner ss_100C_1v60 }
    ff { set corner ff_n40C_1v95 }
    default { fail "unknown corner $::env(CORNER)" }
}

# DESIGN

if {[catch {read_db $::env(DB)} message]} {
    fail "cannot read $::env(DB): $message"
}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "flow/constraints/bev_compositor.func.sdc"}]
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
    fail "cannot read $sdc: $message"
}

set spef_key SPEF_[string toupper $::env(CORNER)]
if {[info exists ::env($spef_key)]} {
    if {[catch {read_spef $::env($spef_key)} message]} {
        fail "cannot read $::env($spef_key): $message"
    }
    set parasitics "extracted, $::env($spef_key)"
} else {
    source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "lane_report: $corner, parasitics $parasitics, late arrivals with the SDC's derates"

# LANES

# For every bit, the delay from its pin to the D pin of its capture flop less the delay from the
# PCLK pin to that flop's clock pin, for a rising and a falling bit.
set failed 0
foreach lane {0 1 2 3} {
    set clock cam_pclk$lane
    set clock_pin_arrival [get_property [sta::find_pin $clock] arrival_max_rise]
    set offsets {}
    foreach port [get_ports [list "cam_data$lane\[*\]" cam_hsync$lane cam_vsync$lane]] {
        set port_name [get_full_name $port]
        set captures [get_fanout -from $port -endpoints_only -flat]
        if {[llength $captures] == 0} {
            fail "$corner: $port_name reaches no capture flop"
        }
        foreach data_pin $captures {
            set data_name [get_full_name $data_pin]
            set flop [get_cells -of_objects $data_pin]
            # An antenna diode that the router put on the input net is a load without a timing
            # check, which get_fanout lists as an endpoint; it captures nothing.
            if {[string match *__diode_* [get_property $flop ref_name]]} {
                continue
            }
            set clock_pin [get_pins -of_objects $flop -filter "is_register_clock == 1"]
            if {[llength $clock_pin] != 1 || [get_name [get_property $clock_pin clocks]] ne $clock} {
                fail "$corner: $port_name reaches $data_name, which is no flop clocked by $clock"
            }
            set clock_arrival [expr {[get_property $clock_pin arrival_max_rise] - $clock_pin_arrival}]
            foreach edge {rise fall} {
                set path_end [lindex [find_timing_paths -from $port -${edge}_to $data_pin -path_delay max] 0]
                if {$path_end eq ""} {
                    fail "$corner: no timed path from $port_name to $data_name"
                }
                set points [get_property $path_end points]
                set data_arrival [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
                lappend offsets [list [expr {$data_arrival - $clock_arrival}] "$data_name $edge"]
            }
        }
    }
    set sorted [lsort -real -index 0 $offsets]
    lassign [lindex $sorted 0] lowest lowest_name
    lassign [lindex $sorted end] highest highest_name
    set spread [expr {$highest - $lowest}]
    set verdict PASS
    if {$spread > $spread_limit} {
        set verdict FAIL
        set failed 1
    }
    puts [format "lane %d %s flops %3d  data minus PCLK min %+.3f max %+.3f ns  spread %.3f ns (limit %.2f)  %s" \
        $lane $corner [expr {[llength $offsets] / 2}] $lowest $highest $spread $spread_limit $verdict]
    puts [format "       min at %s" $lowest_name]
    puts [format "       max at %s" $highest_name]
}
if {$failed} {
    fail "$corner: a lane spreads beyond $spread_limit ns"
}
exit 0
