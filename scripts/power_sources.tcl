proc fail {message} {
    puts stderr "power_sources: FAIL $message"
    exit 1
}

if {![info exists ::env(DB)]} {
    fail "DB names no database"
}
if {[catch {read_db $::env(DB)} message]} {
    fail "cannot read $::env(DB): $message"
}
set block [ord::get_db_block]
set die [$block getDieArea]
set units [expr {double([$block getDefUnits])}]

# FEED POINTS
# Every met5 strap is a pin along its whole length as well as at its ends. Only the small pins
# at the west and east edges are taken, so that the drop is judged with the feed there.
set lines [list "# Feed points written by scripts/power_sources.tcl from [file tail $::env(DB)]" "\[power\]"]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        fail "the database has no net $name"
    }
    set points {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne "met5"} continue
                if {[$box xMax] - [$box xMin] > [$box yMax] - [$box yMin]} continue
                set at_west [expr {[$box xMin] == [$die xMin]}]
                set at_east [expr {[$box xMax] == [$die xMax]}]
                if {$at_west == $at_east} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
                lappend points [list $x $y]
            }
        }
    }
    if {[llength $points] == 0} {
        fail "$name has no met5 pin on the west or east edge"
    }
    lappend lines "sources.$name = \["
    foreach point [lsort -real -index 1 [lsort -real -index 0 $points]] {
        lappend lines [format "    \[\"met5\", %.3f, %.3f\]," {*}$point]
    }
    lappend lines "\]"
}

# One line at a time, because the tool's output channel can drop part of a long write.
foreach line $lines {
    puts $line
}
exit 0
