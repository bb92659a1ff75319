# Hand-off views at one corner: Liberty, and at SS also SPEF, LEF, netlist and SDC
# With several corners loaded, the fast view would get the slow clock-to-output
# delay, so each corner's view is written in a session of its own.
set corner $::env(CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/scripts/load.tcl

set build $::env(BUILD_DIR)
set view_dir $build/views
file mkdir $view_dir
read_db $build/final.odb
set block [ord::get_db_block]

# Parasitics from the kit's extraction rules, which have one set for every
# corner. The SS session extracts them, and the others read its SPEF.
if {$corner eq "SS"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $view_dir/hdrr.spef
}
read_spef $view_dir/hdrr.spef

# Timing model
# The SDC's driving cell on every input would be counted into each arc of the
# model, the clock port's too, and then again by the parent's own drivers, so
# the model is written with ideal drives. A set_drive 0 after the SDC does not
# take the driving cell away: on run 10's final database at FF, clk_pix still
# read a 13.4 ps slew and 4.6 ps of delay at the port. The SDC is therefore
# read with set_driving_cell skipped, and the one call it makes is counted.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
set skipped_driving_cells 0
proc set_driving_cell {args} {
    incr ::skipped_driving_cells
}
read_constraints $::env(SDC_FUNC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {$skipped_driving_cells != 1} {
    error "the SDC set $skipped_driving_cells driving cells, not the one on all inputs"
}
tee -quiet -variable slews [list report_slews [get_ports clk_pix]]
if {![regexp -line {^clk_pix \^ 0\.00:0\.00 v 0\.00:0\.00$} $slews]} {
    error "clk_pix has a slew at its own port without a driving cell: $slews"
}

# The model also takes the clocks' source latency, which the parent sets itself.
set_clock_latency -source 0 [all_clocks]

# Lane clocks
# The lane clocks are generated on the clk_tx ports themselves, so the model
# writer would relate their arcs to those same ports, and a parent could not
# derive them from clk_pix. They are deleted for the model, so that the
# clk_pix tree reaches the ports and each port gets arcs from clk_pix.
delete_generated_clock [get_clocks clk_tx*]

# Transitions that each clk_pix edge makes at each clk_tx port
set lane_clock_transitions [dict create]
foreach port [get_ports clk_tx*] {
    set name [get_name $port]
    tee -quiet -variable arrivals [list report_arrival $port]
    foreach {line mark rise fall} [regexp -all -inline -line {^\(clk_pix ([v^])\) r (\S+) f (\S+)$} $arrivals] {
        set transitions {}
        foreach transition {rise fall} value [list $rise $fall] {
            if {$value ne "---:---"} {
                lappend transitions $transition
            }
        }
        dict set lane_clock_transitions $name [dict get {^ rising_edge v falling_edge} $mark] $transitions
    }
    if {![dict exists $lane_clock_transitions $name rising_edge] || ![dict exists $lane_clock_transitions $name falling_edge]} {
        error "clk_pix does not reach $name on both edges"
    }
}

set lib_path $view_dir/hdrr_$corner.lib
write_timing_model -library_name hdrr_$corner -cell_name hdrr $lib_path

# The model writer gives every clock arc both output transitions and fills
# the one that no path makes with a meaningless delay (in run 9 at SS, a fall
# of clk_tx0 143 ps before the clk_pix edge that raises it). A parent's lane
# clock would take its latency from it, so those tables are taken out of the
# clk_tx arcs.
set file [open $lib_path]
set lines [split [read -nonewline $file] \n]
close $file
set kept_lines {}
set pin {}
set dropping 0
set dropped 0
foreach line $lines {
    if {$dropping} {
        if {$line eq "        \}"} {
            set dropping 0
        }
        continue
    }
    if {[regexp {^    (?:pin|bus)\("([^"]+)"\)} $line -> pin]} {
    } elseif {![dict exists $lane_clock_transitions $pin]} {
    } elseif {[regexp {^        related_pin : "([^"]+)";} $line -> related] && $related ne "clk_pix"} {
        error "$pin has an arc related to $related in $lib_path"
    } elseif {[regexp {^        timing_type : (\w+);} $line -> edge]} {
    } elseif {[regexp {^        (?:cell_(rise|fall)|(rise|fall)_transition)\(} $line -> delay_transition slew_transition]
              && "$delay_transition$slew_transition" ni [dict get $lane_clock_transitions $pin $edge]} {
        set dropping 1
        incr dropped
        continue
    }
    lappend kept_lines $line
}
set expected 0
dict for {name edges} $lane_clock_transitions {
    dict for {edge transitions} $edges {
        incr expected [expr {2 * (2 - [llength $transitions])}]
    }
}
if {$dropped != $expected} {
    error "$dropped tables taken out of the clk_tx arcs in $lib_path, not $expected"
}
set file [open $lib_path.new w]
puts $file [join $kept_lines \n]
close $file
file rename -force $lib_path.new $lib_path

if {$corner eq "SS"} {
    # Abstract
    # The cover obstructions of -bloat_occupied_layers span the bounding box of
    # the block's shapes, which ends at the core on the east edge, where no pin
    # is. Each is widened to the die. The edge pins stay under the cover as the
    # writer leaves them, because OpenROAD's router reaches them through it,
    # while a cut of one spacing around them left it no access point.
    set lef_path $view_dir/hdrr.lef
    write_abstract_lef -bloat_occupied_layers $lef_path
    set file [open $lef_path]
    set lines [split [read -nonewline $file] \n]
    close $file
    set die [$block getDieArea]
    set units [$block getDbUnitsPerMicron]
    set die_rect [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {format %.10g [expr {$value / double($units)}]}]
    set section {}
    set layers 0
    set widened 0
    set lines [lmap line $lines {
        if {$line eq "  OBS"} {
            set section obstruction
        } elseif {$line eq "  END"} {
            set section {}
        } elseif {$section eq "obstruction"} {
            if {[regexp {^(\s+)RECT } $line -> indent]} {
                set line "${indent}RECT  [join $die_rect] ;"
                incr widened
            } elseif {[regexp {^\s+LAYER } $line]} {
                incr layers
            } else {
                error "unexpected obstruction line in $lef_path: $line"
            }
        }
        set line
    }]
    if {!$widened || $widened != $layers} {
        error "$lef_path has $widened obstruction boxes on $layers layers, not one a layer"
    }
    set file [open $lef_path.new w]
    puts $file [join $lines \n]
    close $file
    file rename -force $lef_path.new $lef_path

    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $view_dir/hdrr.v
    foreach sdc [glob $::env(FLOW_DIR)/sdc/*.sdc] {
        file copy -force $sdc $view_dir
    }
}
