# Hold repair in scan shift on global-route parasitics
# As after the tree, the clk_rx and hclk registers run from the clk_pix pin
# through the clock muxes in shift, and their paths and the port paths gain
# the buffers here, with the same margin as the functional repair.
set corners {SS FF}
source $::env(FLOW_DIR)/scripts/load.tcl

set build $::env(BUILD_DIR)
read_db $build/5_1_1_grt.odb
set block [ord::get_db_block]
set ::clock_tree_built 1

source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use [get_lib_cells $dont_use_cells]
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Parasitics before constraints, for the port budgets' reference register
estimate_parasitics -global_routing
read_constraints $::env(SDC_SHIFT)

# OpenSTA passes no edge through a clock gate whose SE is held at 1. scan_en
# is released so that the gated registers are timed, and its own paths are
# dropped.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# The input lane is left out. Its 33 capture paths must stay matched for the
# functional capture, and buffers here on 23 of them spread its setup slack
# to 34.2 ps (run 10). In shift the lane's pins carry nothing, and the tree
# stage's shift repair covers them: without this repair, run 9 read 12.1 ps
# on them at FF after global route and 15.4 ps or more once routed.
set_false_path -hold -from [get_ports rx_*]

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
    global_route -end_incremental -congestion_report_file $build/5_1_congestion_shift_$round.rpt
}
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_design_area
write_db $build/5_1_grt.odb
