# Final database, DEF and netlist
source $::env(FLOW_DIR)/scripts/load.tcl

set build $::env(BUILD_DIR)
read_db $build/5_4_eco.odb
set block [ord::get_db_block]

# Every cell that the tree, repair and fill added joins the supply.
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}
source $::env(FLOW_DIR)/scripts/check_macros.tcl

# No standard cell without a function, apart from the classes that the
# script names
source $::env(FLOW_DIR)/scripts/check_loads.tcl

# Unrouted nets
set unrouted {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    error "[llength $unrouted] nets have no wire, such as [lindex $unrouted 0]"
}

# A net named like an instance makes its SPEF nodes (net:node) read as that
# instance's pins, and the net then loses its parasitics.
set instance_names [dict create]
foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
}
set clashes {}
foreach net [$block getNets] {
    if {[dict exists $instance_names [$net getName]]} {
        lappend clashes [$net getName]
    }
}
if {[llength $clashes] > 0} {
    error "[llength $clashes] nets share a name with an instance: $clashes"
}

# The netlist leaves out taps, fill and decap, which have no function.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $physical $build/final.v
report_design_area
report_wire_length -detailed_route -summary
