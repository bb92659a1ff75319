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
# routing can break spacing to its wires. Each gap takes the fill of the
# threshold flavour beside it, so all three flavours are listed, decaps first.
set fill_cells {}
foreach vt {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
detailed_route \
    -output_drc $build/5_route_drc.rpt \
    -output_maze $build/5_route_maze.log \
    -drc_report_iter_step 5 \
    -verbose 1

# Antennas, as after global route
if {[check_antennas -report_file $build/5_route_antennas.rpt] > 0} {
    repair_antennas
    detailed_route \
        -output_drc $build/5_route_drc.rpt \
        -verbose 1
}

write_db $build/5_route.odb
