# Scan chains ordered by clock leaf
#
# Runs on the built tree (4_1_cts.odb), before any hold repair, and writes
# 4_1_scan.odb and scan_chains_cts.txt. The chains that scan_stitch.tcl made
# by location join neighbours on different clock leaves at most links, and
# the skew between two leaves sets the hold requirement of the scan input
# (runs/hold-buffers.rst). Here each chain is stitched again so that the
# flops of one leaf follow each other. A leaf is the clock net at a flop's
# CLK pin, so a gated leaf and an ungated one are told apart by their nets.
#
# Everything is found by query on the database: the chains from the scan_in
# ports through SI and QN, their domains by tracing each leaf back to a
# clock port, their ends at the scan_out ports.
#
# Rules
# - A chain keeps its domain, its scan_in and scan_out ports and their
#   order. The flops of one domain are shared out again among that domain's
#   chains: the domain's leaves are sorted west to east by their centroid,
#   and the chains take them in turn, chain k the k-th share, so a leaf is
#   split only where a share ends. The shares differ by at most one flop.
# - Within a chain the leaves follow each other nearest first from the
#   scan_in pin's driver, and a leaf's flops nearest first from where the
#   chain stands.
# - A synchronizer's first stage (a flop named *meta*) never ends a chain:
#   the last flop that is not one moves to the end.
# - Each flop keeps the scan output it had: the net that fed its old
#   successor's SI, which is its QN or a buffer behind its QN. A buffer that
#   placement's repair put there stays where the QN also drives functional
#   loads, since it keeps the scan wire off that QN; where the QN drives
#   nothing but the buffer, the buffer served the old link alone, the new
#   successor joins the QN, and the buffer goes.
# - An output register (a flop whose QN reaches a functional output port
#   through buffers and inverters: the transmit lanes) takes its scan output
#   through a BUFx2 of its own beside it. The ports are timed against the
#   lanes' forwarded clocks, which the tree stage balanced and which no
#   repair after the tree sees, so the scan wire must not load that QN. The
#   first run of this stage without the rule put 1.8 to 2.2 fF more on the
#   QN of tx2_data[15] and tx2_data[0] and cost tx2 4.7 ps of setup at global
#   route.
# - The tail to scan_out[k], port buffers included, moves to the chain's new
#   last flop.
# - After the new stitch no buffer or inverter may be left without a load
#   other than those removed by the rule above; the stage stops if one is.
source $::env(FLOW_DIR)/scripts/load.tcl
set build $::env(BUILD_DIR)
read_db $build/4_1_cts.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set clock_ports {clk_pix clk_rx hclk}
set chain_count 8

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

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc leaf_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock"
    }
    return [$net getName]
}

# Clock domain of a leaf, traced back through buffers, inverters, the clock
# gates' CLK pins and the clock multiplexers, as scan_stitch.tcl does
proc clock_sources {net depth} {
    if {$depth > 64} {
        error "clock trace of [$net getName] is too deep"
    }
    set sources {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend sources [$bterm getName]
        }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return $sources
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set inputs [list [$inst findITerm CLK]]
    } else {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
    }
    foreach iterm $inputs {
        lappend sources {*}[clock_sources [$iterm getNet] [expr {$depth + 1}]]
    }
    return [lsort -unique $sources]
}

set domain_of_leaf [dict create]
proc domain_of {inst} {
    set leaf [leaf_of $inst]
    if {![dict exists $::domain_of_leaf $leaf]} {
        set reached {}
        foreach source [clock_sources [[$inst findITerm CLK] getNet] 0] {
            if {$source in $::clock_ports} {
                lappend reached $source
            }
        }
        set functional [lsearch -all -inline -not $reached clk_pix]
        if {[llength $functional] == 1} {
            set domain [lindex $functional 0]
        } elseif {[llength $functional] == 0 && "clk_pix" in $reached} {
            set domain clk_pix
        } else {
            error "[$inst getName] has clock sources {$reached}"
        }
        dict set ::domain_of_leaf $leaf $domain
    }
    return [dict get $::domain_of_leaf $leaf]
}

# The scan flops whose SI a net reaches, through buffers and inverters
proc scan_loads {net depth} {
    set loads {}
    if {$depth > 16} {
        error "scan path through [$net getName] is deeper than 16 cells"
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $loads
}

# The load on a flop's QN net that leads to a port, directly or through
# buffers and inverters
proc port_load {net name} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" \
                    && [port_load [$output getNet] $name] ne "NULL"} {
                    return $iterm
                }
            }
        }
    }
    return NULL
}

# Leaf changes and flop-to-flop length of an order
proc measure {insts} {
    set changes 0
    set length 0.0
    set previous {}
    foreach inst $insts {
        set leaf [leaf_of $inst]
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

proc unloaded_buffers {} {
    set names {}
    foreach inst [$::block getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] || [string match clkload* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            set loads 0
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isInputSignal]} {
                        incr loads
                    }
                }
                incr loads [llength [$net getBTerms]]
            }
            if {$loads == 0} {
                lappend names [$inst getName]
            }
        }
    }
    return [lsort $names]
}
set unloaded_before [unloaded_buffers]
if {[llength $unloaded_before] > 0} {
    error "[llength $unloaded_before] buffers drive nothing before the new order: [lrange $unloaded_before 0 9]"
}

# The chains as stitched
set scan_flop_count 0
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        incr scan_flop_count
    }
}
set chains {}
set chained 0
for {set k 0} {$k < $chain_count} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan_in\[$k\] is not connected"
    }
    set insts {}
    set loads [scan_loads [$port getNet] 0]
    while {[llength $loads] == 1} {
        set inst [lindex $loads 0]
        if {$inst in $insts} {
            error "chain $k loops at [$inst getName]"
        }
        lappend insts $inst
        set loads [scan_loads [[$inst findITerm QN] getNet] 0]
    }
    if {[llength $loads] > 1 || [llength $insts] == 0} {
        error "chain $k branches or is empty"
    }
    set last [lindex $insts end]
    set tail_load [port_load [[$last findITerm QN] getNet] "scan_out\[$k\]"]
    if {$tail_load eq "NULL"} {
        error "chain $k: [$last getName] does not reach scan_out\[$k\]"
    }
    set domains [lsort -unique [lmap inst $insts {domain_of $inst}]]
    if {[llength $domains] != 1} {
        error "chain $k spans the domains $domains"
    }
    # The net that feeds the first SI: the port's net or a buffer behind it
    set head_net [[[lindex $insts 0] findITerm SI] getNet]
    set driver [driver_of $head_net]
    set head_at [expr {$driver eq "NULL" ? [center [lindex $insts 0]] : [center [$driver getInst]]}]
    if {$driver eq "NULL"} {
        set pin_box [[lindex [$port getBPins] 0] getBBox]
        set head_at [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
                          [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
    }
    lappend chains [dict create k $k domain [lindex $domains 0] insts $insts \
                        head_net $head_net head_at $head_at tail_load $tail_load]
    incr chained [llength $insts]
}
if {$chained != $scan_flop_count} {
    error "$chained of $scan_flop_count scan flops are on a chain"
}

# Scan outputs: each flop's old successor's SI net, the old last flop's QN
set scan_output [dict create]
foreach chain $chains {
    set insts [dict get $chain insts]
    for {set i 0} {$i < [llength $insts] - 1} {incr i} {
        dict set scan_output [lindex $insts $i] [[[lindex $insts [expr {$i + 1}]] findITerm SI] getNet]
    }
    dict set scan_output [lindex $insts end] [[[lindex $insts end] findITerm QN] getNet]
}

# Output registers: the functional output ports that a QN reaches
proc output_ports {net depth} {
    set ports {}
    if {$depth > 4} {
        return $ports
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && ![string match scan_out* [$bterm getName]]} {
            lappend ports [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend ports {*}[output_ports [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $ports
}
set output_registers {}
dict for {inst net} $scan_output {
    if {[llength [output_ports [[$inst findITerm QN] getNet] 0]] > 0} {
        lappend output_registers $inst
    }
}

# A buffer between a QN and the SI it fed stays only where the QN also
# drives functional loads.
set dropped_buffers 0
set kept_buffers 0
dict for {inst net} $scan_output {
    set qn [[$inst findITerm QN] getNet]
    if {$net eq $qn} {
        continue
    }
    set functional 0
    foreach iterm [$qn getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" \
            && ![is_buffer [$iterm getInst]]} {
            incr functional
        }
    }
    if {$functional > 0} {
        incr kept_buffers
    } else {
        dict set scan_output $inst $qn
        incr dropped_buffers
    }
}

# Each output register's scan output gets a buffer of its own, unless it
# already has one.
set isolation_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set isolated 0
foreach inst $output_registers {
    set qn [[$inst findITerm QN] getNet]
    if {[dict get $scan_output $inst] ne $qn} {
        continue
    }
    set name "scan_isolation_$isolated"
    set buffer [odb::dbInst_create $block $isolation_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $qn
    [$buffer findITerm Y] connect $net
    foreach supply {VDD VSS} {
        set supply_net [$block findNet $supply]
        set iterm [$buffer findITerm $supply]
        if {$supply_net ne "NULL" && $iterm ne "NULL"} {
            $iterm connect $supply_net
        }
    }
    set location [$inst getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    dict set scan_output $inst $net
    incr isolated
}

# New shares and order, domain by domain
set new_chains {}
set totals {0 0.0 0 0.0}
foreach domain $clock_ports {
    set members {}
    set domain_chains {}
    foreach chain $chains {
        if {[dict get $chain domain] eq $domain} {
            lappend domain_chains $chain
            lappend members {*}[dict get $chain insts]
        }
    }
    if {[llength $domain_chains] == 0} {
        error "no chain on $domain"
    }
    set leaves [dict create]
    foreach inst $members {
        dict lappend leaves [leaf_of $inst] $inst
    }
    set sorted {}
    dict for {leaf insts} $leaves {
        set sum_x 0.0
        foreach inst $insts {
            set sum_x [expr {$sum_x + [lindex [center $inst] 0]}]
        }
        set by_x [lsort -real -index 1 [lmap inst $insts {list $inst [lindex [center $inst] 0]}]]
        lappend sorted [list $leaf [expr {$sum_x / [llength $insts]}] [lmap entry $by_x {lindex $entry 0}]]
    }
    set flat {}
    foreach entry [lsort -real -index 1 $sorted] {
        lappend flat {*}[lindex $entry 2]
    }
    set total [llength $flat]
    set shares [llength $domain_chains]
    set index 0
    foreach chain $domain_chains {
        set first [expr {$index * $total / $shares}]
        set last [expr {($index + 1) * $total / $shares - 1}]
        set share [lrange $flat $first $last]
        incr index

        # Leaves of the share and their centroids
        set share_leaves [dict create]
        foreach inst $share {
            dict lappend share_leaves [leaf_of $inst] $inst
        }
        set centroids [dict create]
        dict for {leaf insts} $share_leaves {
            set sum_x 0.0
            set sum_y 0.0
            foreach inst $insts {
                lassign [center $inst] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
            dict set centroids $leaf [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
        }

        set at [dict get $chain head_at]
        set order {}
        set remaining [dict keys $share_leaves]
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
            set left [dict get $share_leaves $best]
            while {[llength $left] > 0} {
                set best_index 0
                set best_distance Inf
                set i 0
                foreach inst $left {
                    set d [distance $at [center $inst]]
                    if {$d < $best_distance} {
                        set best_distance $d
                        set best_index $i
                    }
                    incr i
                }
                set inst [lindex $left $best_index]
                set left [lreplace $left $best_index $best_index]
                lappend order $inst
                set at [center $inst]
            }
        }
        if {[string match *meta* [[lindex $order end] getName]]} {
            set moved 0
            for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
                if {![string match *meta* [[lindex $order $i] getName]]} {
                    set keep [lindex $order $i]
                    set order [lreplace $order $i $i]
                    lappend order $keep
                    set moved 1
                    break
                }
            }
            if {!$moved} {
                error "chain [dict get $chain k] holds synchronizer first stages only"
            }
        }
        dict set chain order $order
        lappend new_chains $chain
    }
    set lengths {}
    foreach chain $new_chains {
        if {[dict get $chain domain] eq $domain} {
            lappend lengths [llength [dict get $chain order]]
        }
    }
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        error "chains on $domain are not balanced: $lengths"
    }
}

# Stitch again
foreach chain $chains {
    foreach inst [dict get $chain insts] {
        [$inst findITerm SI] disconnect
    }
    [dict get $chain tail_load] disconnect
}
set listing [open $build/scan_chains_cts.txt w]
puts $listing "# chain domain length scan_in scan_out; flops in shift order"
puts $listing "# Ordered by clock leaf on the built tree (flow/scripts/scan_order.tcl)."
puts $listing "# SDFHx1 has only QN, so every stage inverts the shifted data."
foreach chain $new_chains {
    set k [dict get $chain k]
    set order [dict get $chain order]
    set previous_net [dict get $chain head_net]
    foreach inst $order {
        [$inst findITerm SI] connect $previous_net
        set previous_net [dict get $scan_output $inst]
    }
    [dict get $chain tail_load] connect $previous_net

    lassign [measure [dict get $chain insts]] changes_before length_before
    lassign [measure $order] changes_after length_after
    lassign $totals a b c d
    set totals [list [expr {$a + $changes_before}] [expr {$b + $length_before}] \
                     [expr {$c + $changes_after}] [expr {$d + $length_after}]]
    puts [format "chain %d %s: %d -> %d flops, leaf changes %d -> %d, flop-to-flop length %.0f -> %.0f um" \
              $k [dict get $chain domain] [llength [dict get $chain insts]] [llength $order] \
              $changes_before $changes_after $length_before $length_after]
    puts $listing "chain $k [dict get $chain domain] [llength $order] scan_in\[$k\] scan_out\[$k\]"
    foreach inst $order {
        puts $listing "  [$inst getName]"
    }
}
close $listing

# Buffers that served only an old link go, with their output nets, until
# none is left without a load. Any other buffer left so stops the stage.
set removed {}
set changed 1
while {$changed} {
    set changed 0
    foreach name [unloaded_buffers] {
        set inst [$block findInst $name]
        set output [$inst findITerm Y]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        set input [$inst findITerm A]
        set source [expr {$input eq "NULL" || [$input getNet] eq "NULL" ? "NULL" : [driver_of [$input getNet]]}]
        if {$source eq "NULL" || ![is_scan_flop [$source getInst]] && ![is_buffer [$source getInst]]} {
            error "$name drives nothing after the new order and is not behind a scan flop's QN"
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        lappend removed $name
        set changed 1
    }
}

lassign $totals a b c d
puts "scan outputs through a buffer kept: $kept_buffers; dropped to the QN: $dropped_buffers; buffers removed: [llength $removed] [lrange $removed 0 9]"
puts "output registers: [llength $output_registers]; isolation buffers added: $isolated"
puts [format "scan order: leaf changes %d -> %d, flop-to-flop length %.0f -> %.0f um" $a $c $b $d]
write_db $build/4_1_scan.odb
