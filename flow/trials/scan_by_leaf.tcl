# Trial, not part of the flow: scan chains ordered by clock leaf
#
# Reads a build's 4_1_cts.odb (the built clock tree, before any hold repair)
# and its scan_chains.txt, and stitches each chain again so that the flops of
# one clock net follow each other. The leaves are visited nearest first from
# the chain's first flop, and the flops within a leaf nearest first. The
# chain keeps its flops, its ends and its length, so its domain and parity
# stay. Where placement's repair put a buffer between a flop's QN and the SI
# it fed, the flop's next SI hangs on that buffer's output again, so the
# isolation stays and no cell is added or removed. The result goes to
# BUILD_DIR as 4_1_cts.odb and scan_chains.txt, where
# flow/trials/scan_by_leaf.sh runs the flow's own repair stages on it.
source $::env(FLOW_DIR)/scripts/load.tcl
set source_dir $::env(SOURCE_DIR)
set build $::env(BUILD_DIR)
read_db $source_dir/4_1_cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains from the listing. The names keep their escapes, as in the database.
set chains {}
set file [open $source_dir/scan_chains.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) (\S+) (\d+)} $line -> k domain length]} {
        lappend chains [list $k $domain $length {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        lset chains end 3 [concat [lindex $chains end 3] [list $name]]
    }
}
close $file
if {[llength $chains] != 8} {
    error "[llength $chains] chains in $source_dir/scan_chains.txt, not 8"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

# Leaf changes and flop-to-flop length of an order
proc measure {insts} {
    set changes 0
    set length 0.0
    set previous {}
    foreach inst $insts {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        set at [center $inst]
        if {$previous ne ""} {
            lassign $previous previous_leaf previous_at
            if {$leaf ne $previous_leaf} {
                incr changes
            }
            set length [expr {$length + [distance $previous_at $at]}]
        }
        set previous [list $leaf $at]
    }
    return [list $changes $length]
}

# Buffers whose output drives nothing. CTS leaves its clkload cells so, and
# placement's repair leaves a few others.
proc unloaded_buffers {} {
    set names {}
    foreach inst [$::block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            lappend names [$inst getName]
        }
    }
    return $names
}
set unloaded_before [lsort [unloaded_buffers]]

set totals {0 0.0 0 0.0}
set listing [open $build/scan_chains.txt w]
puts $listing "# chain domain length scan_in scan_out; flops in shift order"
puts $listing "# Trial order by clock leaf (flow/trials/scan_by_leaf.tcl)"
foreach chain $chains {
    lassign $chain k domain length names
    set insts {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![is_scan_flop $inst]} {
            error "chain $k: $name is not a scan flop of the database"
        }
        lappend insts $inst
    }
    if {[llength $insts] != $length} {
        error "chain $k lists [llength $insts] flops, not $length"
    }
    set first [lindex $insts 0]
    set last [lindex $insts end]
    set head_net [[$first findITerm SI] getNet]

    # The load that leads from the last flop to scan_out[k], found by walking
    # back from the port through its buffers
    set port [$block findBTerm "scan_out\[$k\]"]
    set net [$port getNet]
    set tail_load NULL
    for {set depth 0} {$depth < 20 && $tail_load eq "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "chain $k: [$net getName] has no driver"
        }
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} {
            set tail_load $port
        } else {
            set input [$inst findITerm A]
            if {$input eq "NULL"} {
                error "chain $k: scan_out\[$k\] is driven through [$inst getName], not a buffer"
            }
            set net [$input getNet]
            set previous [driver_of $net]
            if {$previous ne "NULL" && [is_scan_flop [$previous getInst]]} {
                set tail_load $input
                set inst [$previous getInst]
            }
        }
    }
    if {$tail_load eq "NULL" || $inst ne $last} {
        error "chain $k: scan_out\[$k\] does not lead back to [$last getName]"
    }

    # Leaves and their centroids
    set leaves [dict create]
    foreach inst $insts {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set centroids [dict create]
    dict for {leaf members} $leaves {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            lassign [center $member] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $members]
        dict set centroids $leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }

    # Order: leaves nearest first, flops within a leaf nearest first
    set at [center $first]
    set order {}
    set remaining [dict keys $leaves]
    while {[llength $remaining] > 0} {
        set best {}
        set best_distance Inf
        foreach leaf $remaining {
            set d [distance $at [dict get $centroids $leaf]]
            if {$d < $best_distance} {
                set best_distance $d
                set best $leaf
            }
        }
        set remaining [lsearch -all -inline -not -exact $remaining $best]
        set members [dict get $leaves $best]
        while {[llength $members] > 0} {
            set index 0
            set best_index 0
            set best_distance Inf
            foreach member $members {
                set d [distance $at [center $member]]
                if {$d < $best_distance} {
                    set best_distance $d
                    set best_index $index
                }
                incr index
            }
            set member [lindex $members $best_index]
            set members [lreplace $members $best_index $best_index]
            lappend order $member
            set at [center $member]
        }
    }

    # A synchronizer's first stage never ends a chain, as in scan_stitch.tcl.
    if {[string match *meta* [[lindex $order end] getName]]} {
        for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
            if {![string match *meta* [[lindex $order $i] getName]]} {
                set keep [lindex $order $i]
                set order [lreplace $order $i $i]
                lappend order $keep
                break
            }
        }
    }

    # Each flop's scan output: the net that fed its old successor's SI, which
    # is its QN or a buffer behind it. The old last flop has only its QN,
    # since the tail to scan_out[k] moves.
    set scan_output [dict create]
    for {set i 0} {$i < [llength $insts] - 1} {incr i} {
        dict set scan_output [lindex $insts $i] [[[lindex $insts [expr {$i + 1}]] findITerm SI] getNet]
    }
    dict set scan_output $last [[$last findITerm QN] getNet]

    # Stitch again
    foreach inst $insts {
        [$inst findITerm SI] disconnect
    }
    set previous_net $head_net
    foreach inst $order {
        [$inst findITerm SI] connect $previous_net
        set previous_net [dict get $scan_output $inst]
    }
    $tail_load disconnect
    $tail_load connect $previous_net

    lassign [measure $insts] changes_before length_before
    lassign [measure $order] changes_after length_after
    lassign $totals a b c d
    set totals [list [expr {$a + $changes_before}] [expr {$b + $length_before}] \
                     [expr {$c + $changes_after}] [expr {$d + $length_after}]]
    puts [format "chain %d %s: %d flops, leaf changes %d -> %d, length %.0f -> %.0f um" \
              $k $domain [llength $order] $changes_before $changes_after $length_before $length_after]
    puts $listing "chain $k $domain [llength $order] scan_in\[$k\] scan_out\[$k\]"
    foreach inst $order {
        puts $listing "  [$inst getName]"
    }
}
close $listing

# No buffer may lose its last load, since every scan output is used again.
set unloaded [lsort [unloaded_buffers]]
set new_unloaded {}
foreach name $unloaded {
    if {$name ni $unloaded_before} {
        lappend new_unloaded $name
    }
}
if {[llength $new_unloaded] > 0} {
    error "[llength $new_unloaded] buffers lost their last load: [lrange $new_unloaded 0 9]"
}
puts "buffers without a load before and after: [llength $unloaded_before], [llength $unloaded]"
lassign $totals a b c d
puts [format "scan by leaf: leaf changes %d -> %d, flop-to-flop length %.0f -> %.0f um" $a $c $b $d]
write_db $build/4_1_cts.odb
