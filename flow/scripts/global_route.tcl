# Global route, antenna repair and timing repair on routed parasitics
set corners {SS FF}
source $::env(FLOW_DIR)/scripts/load.tcl

set build $::env(BUILD_DIR)
read_db $build/4_cts.odb
set block [ord::get_db_block]
set ::clock_tree_built 1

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

# Constraints after the parasitics
# The port budgets count from the register nearest the clock's mean arrival,
# which the SDC picks when it is read. Read before any parasitics, it picked
# a register that arrived 33 ps before the routed mean in shift at FF, and
# the port paths were repaired against a budget that sign-off does not use.
estimate_parasitics -global_routing
read_constraints $::env(SDC_FUNC)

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

# Hold repair with a margin for the step to routed parasitics
# At FF the global routes overestimate clock and data wires alike, by 20 to
# 30 ps of insertion, and the uneven part of it made hold slack 0.8 ps worse
# at the median and 14.4 ps worse at the 99.9th percentile once routed and
# extracted. Each round of repair moves cells, and the incremental route
# then changes the estimate again, so the repair is repeated up to three
# times until the worst slack holds the margin.
set hold_margin $::env(HOLD_MARGIN_PS)
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing
    set worst [sta::worst_slack -min]
    puts "hold round $round: worst slack [format %.1f $worst] ps"
    if {$worst >= $hold_margin - 0.5} {
        break
    }
    repair_timing -hold -hold_margin $hold_margin
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/5_1_congestion_hold_$round.rpt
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
write_db $build/5_1_1_grt.odb
