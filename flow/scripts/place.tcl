# Electrical repair, detailed placement and timing repair
source $::env(FLOW_DIR)/scripts/load.tcl

set build $::env(BUILD_DIR)
read_db $build/3_1_place_gp.odb
set block [ord::get_db_block]
read_constraints $::env(SDC_FUNC)

source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use [get_lib_cells $dont_use_cells]
estimate_parasitics -placement

# Port buffers and electrical repair
buffer_ports
repair_design
detailed_placement
estimate_parasitics -placement

# Setup repair at the slow corner
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
global_connect
foreach net {VDD VSS} {
    check_power_grid -net $net
}
source $::env(FLOW_DIR)/scripts/check_macros.tcl
estimate_parasitics -placement

# Reports
set report [open $build/3_place.rpt w]
set wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
puts $report "setup_wns_ps [format %.1f $wns]"
puts $report "setup_tns_ps [format %.1f $tns]"

set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        set cell_area [expr {$cell_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
puts $report "cells $cells"
puts $report "taps $taps"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
close $report

report_checks -path_delay max -group_path_count 1 -format end -digits 1 > $build/3_place_groups.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $build/3_place_paths.rpt
write_db $build/3_place.odb
