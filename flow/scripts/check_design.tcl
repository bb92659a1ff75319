# Constraints, macros and supply on the globally placed database
source $::env(FLOW_DIR)/scripts/load.tcl

set build $::env(BUILD_DIR)
read_db $build/3_1_place_gp.odb
set block [ord::get_db_block]
set failures {}

if {[catch {read_constraints $::env(SDC_FUNC)} message]} {
    lappend failures "constraints: $message"
} else {
    set unconstrained [check_unconstrained]
    if {$unconstrained > 0} {
        lappend failures "$unconstrained unconstrained endpoints"
    }
}

if {[catch {source $::env(FLOW_DIR)/scripts/check_macros.tcl} message]} {
    lappend failures "macros: $message"
}

# Cells are not legalized yet, so the grid check covers the grid, macros and
# taps, and every other cell is checked for its supply connections alone.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply $net: $message"
    }
}
set unpowered 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND}} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                incr unpowered
            }
        }
    }
}
if {$unpowered > 0} {
    lappend failures "$unpowered supply pins without their net"
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "check-design: constraints, macros and supply clean"
