# Release 1.3 ECO: fill and detailed route of the edited database
#
# The incremental detailed route, with only the changed nets' wires removed,
# did not converge on this block (runs/release-1.3.rst): the router walks
# the whole block, rips up old nets around its markers, and stopped each time
# with DRT-1231 on an untouched pin far from the change. This stage therefore
# routes as release 1.2's detailed route stage did: the fill goes back first,
# every signal and clock wire is removed, and the router routes every net
# along its global route, which the database keeps (release 1.2's, and the
# ECO's incremental global route for the changed nets). The placement, the
# pins and the global route are those of the edited database.
source $::env(FLOW_DIR)/scripts/load.tcl

set build $::env(BUILD_DIR)
set log [open $build/5_route.changes w]
proc note {text} {
    puts $text
    puts $::log $text
    flush $::log
}

read_db $build/eco_3_hold.odb
set block [ord::get_db_block]

# Fill, as in release 1.2's detailed route stage: before the router, so that
# the wires keep their spacing to the fill and decap cells.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
set fill_before 0
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        incr fill_before
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
set fill_after 0
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        incr fill_after
    }
}
note "fill and decap cells: $fill_before before, $fill_after after filler_placement"

# Every signal and clock net loses its wires. A net with two or more pins
# and no global route could not be routed as in release 1.2, so it stops
# the stage.
set destroyed 0
set unguided {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
if {[llength $unguided] > 0} {
    error "[llength $unguided] nets have no global route, first [lindex $unguided 0]"
}
note "wires removed: $destroyed nets"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
detailed_route \
    -output_drc $build/5_route_drc.rpt \
    -output_maze $build/5_route_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1

# Antennas, as in release 1.2
set antenna_nets [check_antennas -report_file $build/5_route_antennas.rpt]
note "antenna nets after the route: $antenna_nets"
if {$antenna_nets > 0} {
    repair_antennas
    detailed_route \
        -output_drc $build/5_route_drc.rpt \
        -verbose 1
    note "antenna nets after repair: [check_antennas -report_file $build/5_route_antennas_repaired.rpt]"
}

write_db $build/5_route.odb
close $log
