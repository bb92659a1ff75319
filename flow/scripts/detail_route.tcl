# Fill and detailed route
source $::env(FLOW_DIR)/scripts/load.tcl

set build $::env(BUILD_DIR)
read_db $build/5_1_grt.odb
set block [ord::get_db_block]
if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global routes"
}

# Fill
# Filler and decap cells go in before the router, because cells added after
# routing can break spacing to its wires. Decaps come first, largest first,
# and plain fillers close the gaps that are left.
filler_placement {
    DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx1_ASAP7_75t_R
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
}
check_placement -verbose
global_connect

# Route
detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $build/5_route_drc.rpt \
    -output_maze $build/5_route_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1

# Antennas, as after global route
if {[check_antennas -report_file $build/5_route_antennas.rpt] > 0} {
    repair_antennas
    detailed_route \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $build/5_route_drc.rpt \
        -verbose 1
}

write_db $build/5_route.odb
