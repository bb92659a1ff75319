# Global placement and scan stitching
source $::env(FLOW_DIR)/scripts/load.tcl

set build $::env(BUILD_DIR)
read_db $build/2_floorplan.odb
set block [ord::get_db_block]
read_constraints $::env(SDC_FUNC)

# Parasitics and layers
source $platform/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_dont_use [get_lib_cells $dont_use_cells]

# Buffers from synthesis are sized without wires. They are removed here and
# repair_design buffers the placed nets instead.
remove_buffers

# Placement
# Timing-driven, since the 842-ps clock is tight against the multiplier
# stages, and routability-driven, since the pins and the table channels crowd
# routing along both long edges.
global_placement \
    -timing_driven \
    -routability_driven \
    -density $::env(PLACE_DENSITY)

source $::env(FLOW_DIR)/scripts/scan_stitch.tcl
global_connect
source $::env(FLOW_DIR)/scripts/check_loads.tcl

write_db $build/3_1_place_gp.odb
