# Release 1.3 ECO: setup by threshold swaps on the routed database
#
# The ECO routes every net again along its global route, so the wires of
# paths that it never touched come out a little different from release
# 1.2's. In run 36 that left one path of u_recon at -0.1 ps of func setup at
# SS (release 1.2: +6.5 ps), a net of 42 loads reaching one of them by a
# longer wire. A buffer or a resize would need the detailed router again,
# which takes two hours on this block. Here an RVT cell on a path below the
# target takes its LVT twin instead: the kit draws the flavours with the same
# outline, pins and metal, so the wires and the extracted parasitics stay as
# they are, and only the threshold layer in the GDS changes. This is the
# same kind of change as eco.tcl's hold swaps, the other way round.
#
# Runs after STEP func of eco.tcl, on 5_2_eco.odb with both corners and
# func mode, and writes 5_2_eco.odb again; the shift steps follow.
#
# A swap stands only if the endpoint's setup slack rises, the worst setup
# does not fall, and the worst hold of the session (SS and FF) stays at or
# above where the step started. Registers, clock tree cells and the cells
# that set the lane timing at the pins are left alone (clock tree cells are
# named clk*: clkbuf_*, clkload*, clk_pix_test_repeater*).
set corners {SS FF}
source $::env(FLOW_DIR)/scripts/load.tcl

set build $::env(BUILD_DIR)
# The specification's func setup goal at SS is +4.2 ps. The target leaves
# room for the difference between this session and sign-off's timing.
set target 8.0

read_db $build/5_2_eco.odb
set block [ord::get_db_block]
foreach corner {SS FF} {
    read_spef -corner $corner $build/5_route.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_false_path -to [get_ports {tx0_* tx1_* tx2_*}]

proc summary {label} {
    puts [format "%s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $label \
        [sta::worst_slack -max] [sta::total_negative_slack -max] \
        [sta::worst_slack -min] [sta::total_negative_slack -min]]
}
summary "before the setup swaps"
set below [llength [find_timing_paths -path_delay max -slack_max $target -group_path_count 100000 -endpoint_path_count 1]]
puts "endpoints below +$target ps of setup: $below"

set kept [dict create]
foreach register [get_fanin -to [get_ports {tx0_* tx1_* tx2_*}] -startpoints_only -only_cells -flat] {
    dict set kept [get_name $register] 1
}
foreach cell [get_fanin -to [get_ports {tx0_* tx1_* tx2_*}] -only_cells -flat] {
    dict set kept [get_name $cell] 1
}

set hold_floor [sta::worst_slack -min]
set swaps {}
for {set round 1} {$round <= 10} {incr round} {
    set misses {}
    foreach path_end [find_timing_paths -path_delay max -slack_max $target -group_path_count 500 -endpoint_path_count 1] {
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
        lappend misses [list [get_full_name [get_property $path_end endpoint]] $cells]
    }
    if {![llength $misses]} {
        break
    }
    puts "round $round: [llength $misses] endpoints below +$target ps"

    set progress 0
    foreach miss $misses {
        lassign $miss endpoint cells
        set pin [get_pins $endpoint]
        foreach name $cells {
            set slack [get_property $pin slack_max]
            if {$slack >= $target} {
                break
            }
            set cell [get_cells $name]
            set master [get_property $cell ref_name]
            if {[dict exists $kept $name] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $master]
                || [string match clk* $name] || ![regexp {^(.*)_ASAP7_75t_R$} $master -> base]} {
                continue
            }
            set worst [sta::worst_slack -max]
            replace_cell $name ${base}_ASAP7_75t_L
            set new_slack [get_property $pin slack_max]
            if {$new_slack > $slack && [sta::worst_slack -max] >= $worst
                && [sta::worst_slack -min] >= $hold_floor} {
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

puts "setup: [llength $swaps] threshold swaps, RVT to LVT (cell, old master, endpoint setup slack before and after)"
foreach swap $swaps {
    puts "  $swap"
}
summary "after the setup swaps"
set below [llength [find_timing_paths -path_delay max -slack_max $target -group_path_count 100000 -endpoint_path_count 1]]
puts "endpoints below +$target ps of setup: $below"
report_checks -path_delay max -group_path_count 5 -format end
write_db $build/5_2_eco.odb
