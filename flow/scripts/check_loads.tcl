# No standard cell without a function
#
# Sourced with a database loaded. Every standard cell must drive at least one
# input pin or port through one of its outputs, apart from these classes,
# each of which has a reason to drive nothing:
#   tap      TAPCELL*         well taps, no signal pins
#   fill     FILLER*          filler, no signal pins
#   decap    DECAP*           decoupling capacitance, no signal pins
#   tie      TIEHI*, TIELO*   constant sources, kept where a netlist needs
#                             a named constant
#   clkload  clkload*         the clock tree builder's dummy loads, named so
#                             by it, which balance a leaf's capacitance; they
#                             are inputs only by design and have no output net
# A cell of any other kind whose outputs all drive nothing is listed, and the
# script stops with an error naming the count and the first ten. Macros are
# not standard cells and are counted apart. Sets unloaded_cells (the list)
# and unloaded_classes (a dict: cells of each exempt class in the database).
set check_block [ord::get_db_block]
set unloaded_cells {}
set unloaded_classes [dict create tap 0 fill 0 decap 0 tie 0 clkload 0 macro 0]
foreach inst [$check_block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[$master isBlock]} {
        dict incr unloaded_classes macro
        continue
    }
    if {[regexp {^TAPCELL} $master_name]} {
        dict incr unloaded_classes tap
        continue
    }
    if {[regexp {^FILLER} $master_name]} {
        dict incr unloaded_classes fill
        continue
    }
    if {[regexp {^DECAP} $master_name]} {
        dict incr unloaded_classes decap
        continue
    }
    if {[regexp {^TIE(HI|LO)} $master_name]} {
        dict incr unloaded_classes tie
        continue
    }
    if {[string match clkload* [$inst getName]]} {
        dict incr unloaded_classes clkload
        continue
    }
    set outputs 0
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                incr loads
            }
        }
        incr loads [llength [$net getBTerms]]
    }
    if {$outputs == 0} {
        error "check_loads.tcl: [$inst getName] ($master_name) has no output and belongs to no exempt class"
    }
    if {$loads == 0} {
        lappend unloaded_cells "[$inst getName] ($master_name)"
    }
}
set exempt {}
dict for {class count} $unloaded_classes {
    lappend exempt "$class $count"
}
puts "cells without a load: [llength $unloaded_cells]; exempt: [join $exempt {, }]"
if {[llength $unloaded_cells] > 0} {
    error "[llength $unloaded_cells] standard cells drive nothing: [join [lrange $unloaded_cells 0 9] {, }]"
}
