# Constraints, macros and supply on the globally placed database
source $::env(FLOW_DIR)/scripts/load.tcl

# Endpoints without a constraint
# check_setup prints nothing for a clean design. Otherwise it gives a count and
# the endpoints, one a line; any other line counts as a failure as well. A
# forwarded clock's output port carries a generated clock and no data, so it
# is not counted.
proc check_unconstrained {} {
    tee -quiet -variable messages {check_setup -verbose -unconstrained_endpoints}
    set messages [string trim $messages]
    if {$messages eq ""} {
        puts "unconstrained endpoints: 0"
        return 0
    }
    set lines [split $messages "\n"]
    if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} [lindex $lines 0] -> count]} {
        error "check_setup printed an unexpected report"
    }
    set endpoints [lmap line [lrange $lines 1 end] {string trim $line}]
    if {[llength $endpoints] != $count} {
        error "check_setup listed [llength $endpoints] of $count unconstrained endpoints"
    }

    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    set unconstrained 0
    foreach endpoint $endpoints {
        if {$endpoint in $clock_sources} {
            puts "forwarded clock port, not a data endpoint: $endpoint"
        } else {
            puts "unconstrained endpoint: $endpoint"
            incr unconstrained
        }
    }
    return $unconstrained
}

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
