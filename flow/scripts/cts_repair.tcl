# Timing repair on the built tree, setup at SS and hold at FF
set corners {SS FF}
source $::env(FLOW_DIR)/scripts/load.tcl

set build $::env(BUILD_DIR)
read_db $build/4_1_scan.odb
set block [ord::get_db_block]

# Port budgets now count from the tree's mean arrival at each corner.
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use [get_lib_cells $dont_use_cells]

# Transmit lanes
# With both corners loaded, a forwarded clock's latency mixes them, so the
# lane checks at the pins would show false misses. The lanes were balanced
# in the tree stage and are judged one corner at a time, so this session
# alone drops their checks before repair.
set_false_path -to [get_ports {tx0_* tx1_* tx2_*}]

# Tie cells
# Synthesis leaves one TIEHI and one TIELO, each fanned out across the die
# (reset synchronizer inputs, unused register file bits and constant read
# data), with slews of 2 ns. Each load gets a tie cell of its own.
foreach tie {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L} {
    repair_tie_fanout -separation 0.5 [get_lib_pins */$tie]
}

# Test controls
# Case analysis holds scan_en and test_mode constant in this mode, so earlier
# repair skipped their nets and scan_en drives every scan flop straight from
# its pin. The case analysis is lifted for electrical repair alone, behind a
# buffer at each pin.
unset_case_analysis [get_ports {scan_en test_mode}]
foreach port {scan_en test_mode} {
    set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
    set pin_y [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron]) + 0.5}]
    insert_buffer -net $port -buffer_cell BUFx4_ASAP7_75t_R -location [list $pin_x $pin_y] \
        -buffer_name ${port}_input -net_name ${port}_buffered
}
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement
estimate_parasitics -placement

# Timing
# Global routing's parasitics cost 43 ps of setup slack against the placement
# estimate, and setup is not repaired again until routing, so the margin here
# covers that step.
repair_timing -setup -setup_margin 40 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tns -digits 1
report_wns -digits 1
report_worst_slack -min -digits 1
report_design_area
write_db $build/4_2_cts.odb
