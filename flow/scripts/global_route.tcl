# Global route, antenna repair and timing repair on routed parasitics
set corners {SS FF}
source $::env(FLOW_DIR)/scripts/load.tcl

set build $::env(BUILD_DIR)
read_db $build/4_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use [get_lib_cells $dont_use_cells]

# Layer adjustments
# Capacity held back on each layer for the detailed router
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route
pin_access
global_route \
    -congestion_report_file $build/5_1_congestion.rpt \
    -congestion_iterations 100 \
    -verbose
report_wire_length -global_route -summary

# Same exclusion of the lane checks as in the tree stage
set_false_path -to [get_ports {tx0_* tx1_* tx2_*}]

# Repair on routed parasitics
# Setup is repaired in the tree stage with a margin that covers the step from
# placement to routed parasitics. Setup repair here reroutes every touched net
# on each move, and on this design it had not finished its first pass after an
# hour. Electrical and hold repair touch few nets.
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair_design.rpt

# Hold keeps the tree stage's 10 ps margin, which routed parasitics eat into.
estimate_parasitics -global_routing
if {[sta::worst_slack -min] < 10} {
    repair_timing -hold -hold_margin 10
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair_timing.rpt
}

# Antennas
# The kit's technology LEF has no antenna rules, so the check is expected to
# find nothing. It runs anyway, and any finding is repaired.
if {[check_antennas -report_file $build/5_1_antennas.rpt] > 0} {
    repair_antennas
    check_placement -verbose
}

estimate_parasitics -global_routing
report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_design_area
write_db $build/5_1_grt.odb
