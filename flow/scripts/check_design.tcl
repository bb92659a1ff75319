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

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply $net: $message"
    }
}

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "check-design: constraints, macros and supply clean"
