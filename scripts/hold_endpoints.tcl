# Hold slack of every endpoint within 40 ps, one checkpoint, mode and corner
set corners [list $::env(CORNER)]
source $::env(FLOW_DIR)/scripts/load.tcl

set database $::env(DATABASE)
if {![file exists $database]} {
    error "$database not found"
}
read_db $database
set ::clock_tree_built 1

source $platform/setRC.tcl
if {[info exists ::env(SPEF)]} {
    if {![file exists $::env(SPEF)]} {
        error "$::env(SPEF) not found"
    }
    read_spef $::env(SPEF)
} else {
    estimate_parasitics -global_routing
}

if {$::env(MODE) eq "shift"} {
    read_constraints $::env(SDC_SHIFT)
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
} else {
    read_constraints $::env(SDC_FUNC)
}

report_checks -path_delay min -group_path_count 200000 -endpoint_path_count 1 \
    -format end -slack_max 40 -digits 2 > $::env(OUTPUT)
puts "hold endpoints written to $::env(OUTPUT)"
