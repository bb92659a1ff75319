# Macro legality: inside the core, on the grid, R0 or MY, no overlap
set macro_errors {}
set macro_boxes {}
set core [$block getCoreArea]
set grid [expr {round(0.001 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        lappend macro_errors "$name is not placed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend macro_errors "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_errors "$name lies outside the core"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        lappend macro_errors "$name is off the manufacturing grid"
    }
    foreach {other other_box} $macro_boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] \
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend macro_errors "$name overlaps $other"
        }
    }
    lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $macro_boxes] != 12} {
    lappend macro_errors "found [expr {[llength $macro_boxes] / 2}] macros, expected 6"
}
foreach message $macro_errors {
    puts "macro error: $message"
}
if {[llength $macro_errors] > 0} {
    error "[llength $macro_errors] macro errors"
}
