# Timing of one checkpoint at one corner
set corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/scripts/load.tcl

set build $::env(BUILD_DIR)
set stage $::env(STAGE)
read_db $build/$stage.odb
set block [ord::get_db_block]
set ::clock_tree_built 1

# Parasitics: extracted once routed, from the global routes after global
# routing, and from placement before
source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "global_routing"} {
    estimate_parasitics -global_routing
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# Constraints after the parasitics, for the port budgets' reference register
set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}
if {$mode eq "shift"} {
    read_constraints $::env(SDC_SHIFT)
    set name ${stage}_shift_$::env(CORNER)

    # As in the shift repair, scan_en is released so that the gated
    # registers are timed, and its own paths are dropped.
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
} else {
    read_constraints $::env(SDC_FUNC)
    set name ${stage}_$::env(CORNER)
}

set report [open $build/$name.rpt w]
proc figure {name value} {
    puts $::report "$name [format %.1f $value]"
}

# Slack
figure setup_wns_ps [sta::worst_slack -max]
figure setup_tns_ps [sta::total_negative_slack -max]
figure hold_wns_ps [sta::worst_slack -min]
figure hold_tns_ps [sta::total_negative_slack -min]

# Clock arrival at the registers and macros of each clock
proc arrivals {pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend values $arrival
        }
    }
    return [lsort -real $values]
}

set clocks {clk_pix clk_rx hclk}
if {$mode eq "shift"} {
    set clocks clk_pix
}
foreach clock $clocks {
    set values [arrivals [all_registers -clock $clock -clock_pins]]
    if {![llength $values]} {
        error "no register clock pins of $clock"
    }
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    figure ${clock}_latency_min_ps [lindex $values 0]
    figure ${clock}_latency_mean_ps [expr {$sum / [llength $values]}]
    figure ${clock}_latency_max_ps [lindex $values end]
    figure ${clock}_skew_ps [expr {[lindex $values end] - [lindex $values 0]}]
}

if {$mode eq "shift"} {
    close $report
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $build/${name}_hold.rpt
    exit
}

# Input lane capture registers
set capture {}
foreach pin [get_fanout -from [get_ports rx_*] -endpoints_only -flat] {
    lappend capture [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
}
set values [arrivals $capture]
figure rx_capture_latency_max_ps [lindex $values end]
set slacks {}
foreach port [get_ports rx_*] {
    lappend slacks [get_property $port slack_max]
}
set slacks [lsort -real $slacks]
figure rx_setup_slack_min_ps [lindex $slacks 0]
figure rx_setup_slack_spread_ps [expr {[lindex $slacks end] - [lindex $slacks 0]}]

# Transmit lanes at the pins
foreach lane {0 1 2} {
    set setup 1e30
    set hold 1e30
    foreach port [get_ports tx${lane}_*] {
        set setup [expr {min($setup, [get_property $port slack_max])}]
        set hold [expr {min($hold, [get_property $port slack_min])}]
    }
    figure tx${lane}_setup_slack_ps $setup
    figure tx${lane}_hold_slack_ps $hold
}
close $report

report_checks -path_delay max -group_path_count 3 -format end -digits 1 > $build/${name}_groups.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $build/${name}_setup.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 > $build/${name}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/${name}_electrical.rpt
