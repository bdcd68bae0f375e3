proc fail {message} {
    puts "hold_buffers: FAIL $message"
    exit 1
}

# DESIGN

if {![info exists ::env(DB)]} {
    fail "DB names no database"
}
if {[catch {read_db $::env(DB)} message]} {
    fail "cannot read $::env(DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    fail "$::env(DB) holds no cells"
}

# CELL FAMILIES

# Timing repair names every hold buffer hold<N>, at the tree stage, after global routing and in
# each ECO round alike. Other cells with hold in their name would be a new pattern, so they stop
# the count.
set holds {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name]} {
        lappend holds $inst
    } elseif {[string match -nocase *hold* $name] && ![string match {*[.$]*} $name]} {
        fail "$name is named like a hold buffer but not hold<N>"
    }
}

proc is_buffer {master} {
    return [regexp {^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $master]
}

proc family {inst} {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        return macro
    }
    if {[is_buffer $master]} {
        return buffer
    }
    if {[regexp {^sky130_fd_sc_hd__diode_} $master]} {
        return diode
    }
    if {[regexp {^sky130_fd_sc_hd__s?e?df} $master]} {
        return flop
    }
    if {[regexp {^sky130_fd_sc_hd__s?dlclkp_} $master]} {
        return clock_gate
    }
    if {[regexp {^sky130_fd_sc_hd__dl[xr]} $master]} {
        return latch
    }
    # A clock pin on any other cell means a register that the families above do not know.
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} {
            fail "[$inst getName] ($master) is a register of no known family"
        }
    }
    return logic
}

# Class of a load pin. SCE and DE of a flop are its own data pins, so they go with D. The clock
# gate's SCE goes with its GATE, inside the paths.
proc pin_class {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [family $inst] {
        flop {
            switch $pin {
                SCD { return scan }
                D - DE - SCE { return functional }
                RESET_B - SET_B { return reset }
            }
        }
        latch {
            if {$pin eq "D"} {
                return [expr {[string match scan_lockup_* [$inst getName]] ? "scan" : "functional"}]
            }
            if {$pin eq "RESET_B"} {
                return reset
            }
        }
        clock_gate {
            if {$pin in {GATE SCE}} {
                return inside
            }
        }
        macro - logic {
            return inside
        }
    }
    fail "[$inst getName]/$pin ([[$inst getMaster] getName]) cannot be classified"
}

# FORWARD WALK

# Endpoints reached from a cell's output through buffers and delay cells, as a list of
# {name class}, and the hold buffers passed on the way in ::passed.
proc endpoints {inst} {
    set result {}
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        fail "[$inst getName] drives no net"
    }
    set net [$output getNet]
    foreach bterm [$net getBTerms] {
        lappend result [list [$bterm getName] inside]
    }
    foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal] || $load eq $inst} continue
        switch [family $load] {
            diode continue
            buffer {
                if {[regexp {^hold[0-9]+$} [$load getName]]} {
                    lappend ::passed [$load getName]
                }
                set result [concat $result [endpoints $load]]
            }
            default {
                lappend result [list "[$load getName]/[[$iterm getMTerm] getName]" [pin_class $iterm]]
            }
        }
    }
    return $result
}

# CLASSES

set classes {scan functional reset inside mixed}
set titles {
    scan       "scan data"
    functional "functional data"
    reset      "reset and set"
    inside     "inside paths"
    mixed      "mixed"
}
foreach class $classes {
    dict set buffers $class 0
    dict set chains $class 0
    dict set ends $class {}
}

# Repair often puts one hold buffer ahead of several loads of a net, so a buffer whose endpoints
# fall in more than one class is counted as mixed.
set downstream [dict create]
set reach [dict create]
foreach inst $holds {
    if {![is_buffer [[$inst getMaster] getName]]} {
        fail "[$inst getName] is a [[$inst getMaster] getName], no buffer"
    }
    set ::passed {}
    set found [lsort -unique [endpoints $inst]]
    if {[llength $found] == 0} {
        fail "[$inst getName] reaches no endpoint"
    }
    set kinds [lsort -unique [lmap end $found {lindex $end 1}]]
    set class [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
    dict incr buffers $class
    dict set reach [$inst getName] [list $class $found]
    foreach name $::passed {
        dict set downstream $name 1
    }
}

# A chain starts at a hold buffer that no other hold buffer feeds, and its endpoints go with
# its class, so that the rows add up to the total.
foreach inst $holds {
    set name [$inst getName]
    if {[dict exists $downstream $name]} continue
    lassign [dict get $reach $name] class found
    dict incr chains $class
    foreach end $found {
        dict lappend ends $class [lindex $end 0]
    }
}

# LIST names a file for one line per hold buffer: its cell, class and endpoints.
if {[info exists ::env(LIST)]} {
    if {[catch {open $::env(LIST) w} channel]} {
        fail "cannot write $::env(LIST): $channel"
    }
    foreach inst $holds {
        lassign [dict get $reach [$inst getName]] class found
        puts $channel "[$inst getName] [[$inst getMaster] getName] $class [join [lmap end $found {join $end :}]]"
    }
    close $channel
}

# REPORT

set total_ends 0
foreach class $classes {
    set count [llength [lsort -unique [dict get $ends $class]]]
    incr total_ends $count
    puts [format "%-16s buffers %5d  chains %5d  endpoints %5d" [dict get $titles $class] \
        [dict get $buffers $class] [dict get $chains $class] $count]
}
puts [format "%-16s buffers %5d  chains %5d  endpoints %5d" total [llength $holds] \
    [expr {[llength $holds] - [dict size $downstream]}] $total_ends]
