# Hold ECO on the routed database by threshold swaps
#
# The last hold misses after routing are a few picoseconds. A new buffer
# would need the detailed router again, which walks the whole block for about
# half an hour, and in the first attempt it also flagged half a million
# violations against the old wires. Here an LVT cell on the missing path
# takes its RVT twin instead. The kit draws the three flavours with the same
# outline, pins and metal, so the wires stay as they are, and only the
# threshold layer in the GDS changes.
#
# STEP extract writes the routed parasitics of 5_route.odb to 5_route.spef,
# in a session that writes no database, because the extractor re-encodes the
# wires and drops the router's min-area patches (91,516 RECTs of the first
# committed run, and sign-off then found 15,492 M2 min-area violations).
# STEP func reads 5_route.odb with both corners and writes 5_2_eco.odb. STEP shift_SS and shift_FF then take one corner each.
# With both corners loaded, a shift-mode port path read 3 ps better at FF
# than in a session of its own, as the port budgets count from the clock's
# mean arrival. They read the same parasitics, since no wire changes.
set step $::env(STEP)
switch $step {
    extract {
        set mode func
        set corners SS
        set input 5_route
        set output 5_route
    }
    func {
        set mode func
        set corners {SS FF}
        set input 5_route
        set output 5_2_eco
    }
    shift_SS {
        set mode shift
        set corners SS
        set input 5_2_eco
        set output 5_3_eco
    }
    shift_FF {
        set mode shift
        set corners FF
        set input 5_3_eco
        set output 5_4_eco
    }
    default {
        error "STEP is $step, expected extract, func, shift_SS or shift_FF"
    }
}
source $::env(FLOW_DIR)/scripts/load.tcl

set build $::env(BUILD_DIR)
read_db $build/$input.odb
set block [ord::get_db_block]

# Routed parasitics, one extraction for every corner
set spef $build/5_route.spef
if {$step eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    exit
}
foreach corner $corners {
    read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $spef
}

# Constraints after the parasitics, so that the port budgets count from
# the same reference register as in sign-off
set ::clock_tree_built 1
if {$mode eq "func"} {
    read_constraints $::env(SDC_FUNC)
    # With both corners loaded a forwarded clock's latency mixes them, so the
    # lane checks are judged one corner at a time in the reports, as in the
    # repair after the tree.
    set_false_path -to [get_ports {tx0_* tx1_* tx2_*}]
} else {
    read_constraints $::env(SDC_SHIFT)
    # As in the shift repair after the tree: the gated registers are timed
    # with scan_en free, and its own paths are dropped.
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
}

proc slack_summary {label} {
    puts [format "%s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label $::step \
        [sta::worst_slack -max] [sta::total_negative_slack -max] \
        [sta::worst_slack -min] [sta::total_negative_slack -min]]
}
slack_summary "routed"

# Cells left alone
# The transmit registers set the lane timing at the pins, which is judged one
# corner at a time, and the clock trees are balanced already.
set kept [dict create]
foreach register [get_fanin -to [get_ports {tx0_* tx1_* tx2_*}] -startpoints_only -only_cells -flat] {
    dict set kept [get_name $register] 1
}

# A swap stands if the endpoint's hold slack rises and setup anywhere stays
# at or above the better of zero and where it started.
set setup_floor [expr {min(0.0, [sta::worst_slack -max])}]
set swaps {}
for {set round 1} {$round <= 10} {incr round} {
    set misses {}
    foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
        set cells {}
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[$pin is_top_level_port]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            if {[get_name $cell] ni $cells} {
                lappend cells [get_name $cell]
            }
        }
        lappend misses [list [get_full_name [get_property $path_end endpoint]] [lreverse $cells]]
    }
    if {![llength $misses]} {
        break
    }
    puts "round $round: [llength $misses] endpoints miss hold"

    set progress 0
    foreach miss $misses {
        lassign $miss endpoint cells
        set pin [get_pins $endpoint]
        foreach name $cells {
            set slack [get_property $pin slack_min]
            if {$slack >= 0} {
                break
            }
            set master [get_property [get_cells $name] ref_name]
            if {[dict exists $kept $name] || ![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
                continue
            }
            replace_cell $name ${base}_ASAP7_75t_R
            set new_slack [get_property $pin slack_min]
            if {$new_slack > $slack && [sta::worst_slack -max] >= $setup_floor} {
                lappend swaps "$name $master [format %.1f $slack] [format %.1f $new_slack]"
                incr progress
            } else {
                replace_cell $name $master
            }
        }
    }
    if {!$progress} {
        break
    }
}

# Shift clock path
# In shift mode the clk_rx and hclk registers are clocked through the test
# gate at the clk_pix pin, its repeaters and the two clock muxes. Their
# registers come later than the clk_pix ones, so a port input into them can
# still miss hold. These cells then take SLVT, kept only where the worst hold
# of the mode improves. The gate and repeaters carry no clock in func, and a
# mux moves its whole tree, against which the port budgets are counted, while
# the crossings are bounded without clock latency.
if {$mode eq "shift" && [sta::worst_slack -min] < 0} {
    set test_cells {}
    foreach inst [$block getInsts] {
        if {![string match clk_pix_test_repeater* [$inst getName]]} {
            continue
        }
        lappend test_cells [$inst getName]
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            set driver [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match AND2* [[$driver getMaster] getName]] \
                && [$driver getName] ni $test_cells} {
                lappend test_cells [$driver getName]
            }
        }
    }
    foreach net {hclk_int clk_rx_int} {
        foreach iterm [[$block findNet $net] getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend test_cells [[$iterm getInst] getName]
            }
        }
    }
    foreach name $test_cells {
        set master [get_property [get_cells $name] ref_name]
        if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
            continue
        }
        set hold [sta::worst_slack -min]
        replace_cell $name ${base}_ASAP7_75t_SL
        set new_hold [sta::worst_slack -min]
        if {$new_hold > $hold && [sta::worst_slack -max] >= $setup_floor} {
            lappend swaps "$name $master [format %.1f $hold] [format %.1f $new_hold] (SLVT)"
        } else {
            replace_cell $name $master
        }
    }
}

puts "$step: [llength $swaps] threshold swaps, LVT to RVT unless marked (cell, old master, hold slack before and after)"
foreach swap $swaps {
    puts "  $swap"
}
slack_summary "after the ECO"
report_checks -path_delay min -slack_max 0 -group_path_count 20 -format end
write_db $build/$output.odb
