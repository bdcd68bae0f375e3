# Skew and insertion delay in ns
set limits {
    core_clk  {0.70 3.50}
    cam_pclk0 {0.50 3.00}
    cam_pclk1 {0.50 3.00}
    cam_pclk2 {0.50 3.00}
    cam_pclk3 {0.50 3.00}
}

proc fail {message} {
    puts "clock_report: FAIL $message"
    exit 1
}

# Late arrival of the clock's rising source edge at a pin, whatever edge the pin itself sees, so
# that an inverting stage in the tree or a falling-edge sink is measured like the others.
proc rise_latency {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    foreach edge {rise fall} {
        set paths [$vertex path_iterator $edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name] || $name ne $clock} continue
            set arrival [sta::time_sta_ui [$path arrival]]
            if {$latest eq "" || $arrival > $latest} {
                set latest $arrival
            }
        }
        $paths finish
    }
    return $latest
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
    puts [expr {$failed ? "clock_report: FAIL" : "clock_report: PASS"}]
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
puts "clock_report: $corner, parasitics $parasitics, late arrivals with the SDC's derates"

# SINKS

# Every register and latch clock pin, and both clock pins of every SRAM. Clock gates are
# part of the tree and no sink.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set srams [get_cells -hierarchical -quiet -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *]
foreach pin [get_pins -quiet -of_objects $srams -filter "name =~ clk*"] {
    dict set sinks [get_full_name $pin] $pin
}
if {[llength $srams] == 0} {
    fail "$corner: the database holds no SRAM"
}

# all_registers ignores case analysis, so a sink is taken by the clocks that really reach it.
set arrivals [dict create]
dict for {name pin} $sinks {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] > 1} {
        fail "$corner: $name is reached by [llength $clocks] clocks"
    }
    if {[llength $clocks] == 0} continue
    set clock [get_name $clocks]
    set latency [rise_latency $pin $clock]
    if {$latency eq ""} {
        fail "$corner: $name has no propagated arrival of $clock"
    }
    dict lappend arrivals $clock [list $latency $name]
}

foreach pin [get_pins -of_objects $srams -filter "name =~ clk*"] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "core_clk"} {
        fail "$corner: [get_full_name $pin] is not clocked by core_clk"
    }
}

# REPORT

set failed 0
dict for {clock limit} $limits {
    lassign $limit skew_limit insertion_limit
    if {![dict exists $arrivals $clock]} {
        fail "$corner: $clock reaches no sink"
    }
    set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    set skew [expr {$latest - $earliest}]
    set verdict PASS
    if {$skew > $skew_limit || $latest > $insertion_limit} {
        set verdict FAIL
        set failed 1
    }
    puts [format "%-9s %s sinks %5d  insertion %.3f ns (limit %.2f)  skew %.3f ns (limit %.2f)  %s" \
        $clock $corner [llength $sorted] $latest $insertion_limit $skew $skew_limit $verdict]
    puts [format "          earliest %.3f %s" $earliest $earliest_pin]
    puts [format "          latest   %.3f %s" $latest $latest_pin]
}
if {$failed} {
    fail "$corner: a clock misses its skew or insertion limit"
}
exit 0
