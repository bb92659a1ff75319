# Clock trees, SRAM clock pins, lane leaves and forwarded lane clocks
source $::env(FLOW_DIR)/scripts/load.tcl

set build $::env(BUILD_DIR)
read_db $build/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_constraints $::env(SDC_FUNC)

# Parasitics and layers
# The platform estimates clock wires at 51 ohm/um, an M2 figure. The trunks
# are routed on M4 and above, so the tree is sized for M5 wire instead.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use [get_lib_cells $dont_use_cells]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc most_common {names} {
    set counts [dict create]
    foreach name $names {
        dict incr counts $name
    }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# SRAM clock pins
# The tree builder puts every macro on a macro tree of its own, which clocks
# the SRAMs well ahead of their channel registers and costs hundreds of hold
# buffers. Their clock pins are taken off before the tree is built and hung on
# the register tree afterwards. A table SRAM is clocked through a gate of its
# own, so its gate's clock pin comes off instead, and the gate keeps the
# macro pin as its only load.
set macro_clock_pins {}
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
            continue
        }
        set driver [driver_of [$iterm getNet]]
        if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            set gate [$driver getInst]
            set gate_clock [$gate findITerm CLK]
            if {[llength [[$iterm getNet] getITerms]] != 2} {
                error "the gate of [$inst getName] drives more than its macro"
            }
            lappend macro_gates [list $gate $iterm [$gate_clock getNet]]
            $gate_clock disconnect
        } else {
            lappend macro_clock_pins [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
if {[llength $macro_gates] != 5 || [llength $macro_clock_pins] != 2} {
    error "found [llength $macro_gates] SRAM clock gates and [llength $macro_clock_pins] ungated SRAM clock pins, expected 5 and 2"
}

# Test inputs of the clock muxes
# clk_pix also reaches the clk_rx and hclk trees through the muxes' test
# inputs (one AND2 that synthesis shares between both muxes). The tree builder
# took that gate as a sink of clk_pix and padded it with 18 delay buffers, so
# in shift mode the hclk registers were clocked 550 ps after the clk_pix
# registers and 1,242 paths missed hold there. The gate is taken off before
# the tree is built and fed from the pin afterwards.
set mux_test_pins {}
foreach iterm [[$block findNet clk_pix] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && [[$iterm getMTerm] getName] ne "CLK" \
        && ![string match BUF* [$master getName]]} {
        lappend mux_test_pins $iterm
        $iterm disconnect
    }
}
if {![llength $mux_test_pins]} {
    error "found no clock mux test input on clk_pix"
}

# Clock path cells
# Clock gates and the two test clock muxes come from synthesis as RVT cells
# of the smallest drive. They are moved to LVT, and the muxes, which drive a
# whole tree, to twice the drive.
foreach inst [$block getInsts] {
    if {[regexp {^(ICGx\d+)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} {
        $inst swapMaster [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    }
}
foreach net {clk_rx_int hclk_int} {
    [[driver_of [$block findNet $net]] getInst] swapMaster [[ord::get_db] findMaster AO21x2_ASAP7_75t_L]
}
estimate_parasitics -placement

# Tree
# BUFx16f and BUFx12 alone give about 40 ps less insertion than a list with
# BUFx8 and BUFx4, since the tree then needs fewer levels.
clock_tree_synthesis \
    -buf_list {BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -root_buf BUFx16f_ASAP7_75t_L \
    -sink_clustering_enable \
    -repair_clock_nets
estimate_parasitics -placement

# Root of clk_pix at its pin
# The pin is driven by a BUFx4 at sign-off, and the tree builder puts the root
# buffers in the middle of their sinks, so the pin would drive the wire there.
# The root buffers are moved to the pin.
set pin_box [[lindex [[$block findBTerm clk_pix] getBPins] 0] getBBox]
set pin_x [expr {round(([$pin_box xMin] + [$pin_box xMax]) / 2.0)}]
set pin_y [expr {[[$block getCoreArea] yMin] + round(0.5 * $dbu)}]
foreach iterm [[$block findNet clk_pix] getITerms] {
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
        error "clk_pix drives [$inst getName] directly after the tree"
    }
    $inst setLocation $pin_x $pin_y
}

# The shared test gate moves to the pin, next to test_mode, and takes the
# strongest LVT AND2. Each of its wires north to a mux gets two BUFx12
# repeaters, at a third and two thirds of the way, since case analysis makes
# the net constant in this mode and no repair touches it.
set gate_x $pin_x
foreach iterm $mux_test_pins {
    set gate [$iterm getInst]
    if {![string match AND2x* [[$gate getMaster] getName]]} {
        error "clock mux test gate [$gate getName] is a [[$gate getMaster] getName], expected an AND2"
    }
    $gate swapMaster [[ord::get_db] findMaster AND2x6_ASAP7_75t_L]
    $gate setLocation $gate_x [expr {$pin_y + round(1.0 * $dbu)}]
    $iterm connect [$block findNet clk_pix]
    set gate_x [expr {$gate_x + round(2.0 * $dbu)}]
}
estimate_parasitics -placement
foreach iterm $mux_test_pins {
    set gate [$iterm getInst]
    set gate_net [[$gate findITerm Y] getNet]
    lassign [iterm_xy [$gate findITerm Y]] start_x start_y
    foreach load [$gate_net getITerms] {
        if {![$load isInputSignal]} {
            continue
        }
        lassign [iterm_xy $load] end_x end_y
        set load_pin [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        foreach fraction {0.67 0.33} {
            set x [expr {($start_x + $fraction * ($end_x - $start_x)) / double($dbu)}]
            set y [expr {($start_y + $fraction * ($end_y - $start_y)) / double($dbu)}]
            set repeater [insert_buffer -load_pins $load_pin -buffer_cell BUFx12_ASAP7_75t_L \
                -location [list $x $y] -buffer_name clk_pix_test_repeater -net_name clk_pix_test]
            set load_pin [get_pins [get_name $repeater]/A]
        }
    }
}
detailed_placement
estimate_parasitics -placement

# A net reaches its root through buffers alone
proc on_buffers_below {net root} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq $root} {
            return 1
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Nets of a root's tree that drive register clock pins and no clock gate
proc leaf_nets {root} {
    set found {}
    foreach net [$::block getNets] {
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
                && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                incr sinks
            }
        }
        if {$sinks > 0 && [on_buffers_below $net $root]} {
            lappend found $net
        }
    }
    return $found
}

# Nets of a root's tree driven by its buffers
proc tree_nets {root} {
    set found {}
    foreach net [$::block getNets] {
        set driver [driver_of $net]
        if {$driver ne "NULL" && [is_buffer [$driver getInst]] && [on_buffers_below $net $root]} {
            lappend found $net
        }
    }
    return $found
}

# Gated branches
# The tree builder hangs a small gate on the tree as one more sink and
# leaves its own delay out of the branch, so the registers of a gate with a
# few dozen flops come one gate delay later than the free-running ones, up
# to 367 ps against their median of 313 ps in a trial, with 94 ps of skew.
# A gate whose registers reach past a window around that median, from 30 ps
# before it to 35 ps after, moves to the tree net within 40 um that brings
# them back inside, at most three gates a net. The window keeps the moves
# short, since each one takes slack from the paths into or out of the gate's
# registers. A move stays only if it brings the registers at least 3 ps
# nearer the window without making the latest or the earliest register of
# the tree worse, since a gate's pin and wire on a trunk net delay
# everything below that net. A second round takes up the gates that the
# first left or pushed out.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clk_pix_root [$block findNet clk_pix]
proc gate_above {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return $inst
        }
        if {![is_buffer $inst]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set gate_pins [dict create]
set free_pins {}
set clk_pix_pins {}
foreach pin [all_registers -clock clk_pix -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        continue
    }
    lappend clk_pix_pins $pin
    set gate [gate_above $iterm]
    if {$gate eq ""} {
        if {[on_buffers_below [$iterm getNet] $clk_pix_root]} {
            lappend free_pins $pin
        }
    } elseif {[on_buffers_below [[$gate findITerm CLK] getNet] $clk_pix_root]} {
        dict lappend gate_pins [$gate getName] $pin
    }
}

proc tree_span {pins} {
    set earliest 1e9
    set latest -1e9
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
    }
    return [list $earliest $latest]
}

# Distance of a gate's registers outside the window, negative when early
proc excess {pins low high} {
    lassign [tree_span $pins] earliest latest
    if {$latest > $high} {
        return [expr {$latest - $high}]
    }
    if {$earliest < $low} {
        return [expr {$earliest - $low}]
    }
    return 0.0
}

set tree {}
foreach net [tree_nets $clk_pix_root] {
    set driver [driver_of $net]
    lassign [iterm_xy $driver] driver_x driver_y
    lappend tree [list $net $driver_x $driver_y [[$driver getInst] getName]]
}

set free_arrivals {}
foreach pin $free_pins {
    lappend free_arrivals [get_property $pin arrival_max_rise]
}
set free_arrivals [lsort -real $free_arrivals]
set free_median [lindex $free_arrivals [expr {[llength $free_arrivals] / 2}]]
set window_low [expr {$free_median - 30.0}]
set window_high [expr {$free_median + 35.0}]
lassign [tree_span $clk_pix_pins] earliest latest
puts "gated branches: free-running median [format %.1f $free_median] ps,\
    registers from [format %.1f $earliest] to [format %.1f $latest] ps"

set used [dict create]
set moved 0
foreach round {1 2} {
    set outside {}
    dict for {name pins} $gate_pins {
        set offset [excess $pins $window_low $window_high]
        if {$offset != 0.0} {
            lappend outside [list $name $offset]
        }
    }

    foreach entry [lsort -real -decreasing -index 1 $outside] {
        lassign $entry name offset
        set pins [dict get $gate_pins $name]
        set offset [excess $pins $window_low $window_high]
        if {abs($offset) < 3.0} {
            continue
        }
        set gate [$block findInst $name]
        set gate_clock [$gate findITerm CLK]
        set old_net [$gate_clock getNet]
        set clock_arrival [get_property [get_pins [string map {\\ {}} $name]/CLK] arrival_max_rise]
        set wanted [expr {$clock_arrival - $offset - ($offset > 0 ? 2.0 : -2.0)}]
        lassign [iterm_xy $gate_clock] x y
        set best {}
        foreach candidate $tree {
            lassign $candidate net driver_x driver_y driver_name
            if {([dict exists $used $net] && [dict get $used $net] >= 3) || $net eq $old_net
                    || (abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu) > 40.0} {
                continue
            }
            set arrival [get_property [get_pins $driver_name/Y] arrival_max_rise]
            if {![llength $best] || abs($arrival - $wanted) < abs([lindex $best 1] - $wanted)} {
                set best [list $net $arrival]
            }
        }
        if {![llength $best]} {
            continue
        }
        lassign $best net arrival
        $gate_clock disconnect
        $gate_clock connect $net
        estimate_parasitics -placement
        set new_offset [excess $pins $window_low $window_high]
        lassign [tree_span $clk_pix_pins] new_earliest new_latest
        if {abs($new_offset) <= abs($offset) - 3.0 && $new_latest <= $latest + 0.5 && $new_earliest >= $earliest - 0.5} {
            dict incr used $net
            incr moved
            set earliest [expr {min($earliest, $new_earliest)}]
            set latest $new_latest
            puts "$name: [llength $pins] registers from [format %+.1f $offset] to [format %+.1f $new_offset] ps\
                outside the window, on [$net getName]"
        } else {
            $gate_clock disconnect
            $gate_clock connect $old_net
            estimate_parasitics -placement
        }
    }
}
lassign [tree_span $clk_pix_pins] earliest latest
puts "gated branches: $moved gates moved, registers from [format %.1f $earliest] to [format %.1f $latest] ps"

# SRAM clock pins back on the register tree
# Each takes the earliest leaf of its own clock among those whose buffer
# stands within 20 um of the nearest one. The nearest alone was the latest
# leaf of the tree for the forward-curve macro, which then missed hold at FF
# by 9 ps after routing. An SRAM clocked early needs less hold delay on its
# inputs, and its reads gain setup slack.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach entry $macro_clock_pins {
    lassign $entry iterm root
    lassign [iterm_xy $iterm] x y
    set candidates {}
    foreach net [leaf_nets $root] {
        set driver [driver_of $net]
        lassign [iterm_xy $driver] driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
        lappend candidates [list $distance $arrival $net]
    }
    if {![llength $candidates]} {
        error "no leaf of [$root getName] for [[$iterm getInst] getName]"
    }
    set candidates [lsort -real -index 0 $candidates]
    set reach [expr {[lindex $candidates 0 0] + 20.0}]
    set best [lindex $candidates 0]
    foreach candidate $candidates {
        if {[lindex $candidate 0] <= $reach && [lindex $candidate 1] < [lindex $best 1]} {
            set best $candidate
        }
    }
    lassign $best distance arrival net
    $iterm connect $net
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName],\
        [format %.1f $distance] um away, clock at [format %.1f $arrival] ps"
}

# Gated SRAMs
# Each macro pin should keep the arrival of the leaf that the pin itself
# would take above, so that the registers around the macro see the same
# clock as without the gate. The gate becomes an ICGx4, which drives the
# pin's 25 fF quickly, and stands just outside the keep-out on the side that
# the pin faces. It hangs on the tree net whose arrival plus the gate's own
# delay comes nearest that leaf, with the gate's delay measured on the leaf
# first, once the gate is legal.
proc macro_arrival {iterm} {
    estimate_parasitics -placement
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set halo [expr {round(2.16 * $dbu)}]
set gate_targets {}
foreach entry $macro_gates {
    lassign $entry gate iterm root
    lassign [iterm_xy $iterm] x y
    set leaves {}
    foreach net [leaf_nets $root] {
        set driver [driver_of $net]
        lassign [iterm_xy $driver] driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
        lappend leaves [list $distance $arrival $net]
    }
    if {![llength $leaves]} {
        error "no leaf of [$root getName] for [[$iterm getInst] getName]"
    }
    set leaves [lsort -real -index 0 $leaves]
    set reach [expr {[lindex $leaves 0 0] + 20.0}]
    set target [lindex $leaves 0]
    foreach leaf $leaves {
        if {[lindex $leaf 0] <= $reach && [lindex $leaf 1] < [lindex $target 1]} {
            set target $leaf
        }
    }
    lappend gate_targets [list {*}$entry {*}$target]

    $gate swapMaster $gate_master
    set box [[$iterm getInst] getBBox]
    if {$x > ([$box xMin] + [$box xMax]) / 2} {
        set gate_x [expr {[$box xMax] + $halo + round(0.5 * $dbu)}]
    } else {
        set gate_x [expr {[$box xMin] - $halo - round(0.5 * $dbu) - [[$gate getMaster] getWidth]}]
    }
    $gate setLocation $gate_x $y
    $gate setPlacementStatus PLACED
}
detailed_placement
estimate_parasitics -placement

# The estimate leaves out the wire to a farther net, so the six nearest
# estimates are tried on the placement.
foreach entry $gate_targets {
    lassign $entry gate iterm root leaf_distance target_arrival leaf
    lassign [iterm_xy $iterm] x y
    set gate_clock [$gate findITerm CLK]
    $gate_clock connect $leaf
    set gate_delay [expr {[macro_arrival $iterm] - $target_arrival}]
    $gate_clock disconnect

    set estimates {}
    foreach net [tree_nets $root] {
        set driver [driver_of $net]
        lassign [iterm_xy $driver] driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        if {$distance > $leaf_distance + 40.0} {
            continue
        }
        set arrival [get_property [get_pins [[$driver getInst] getName]/Y] arrival_max_rise]
        lappend estimates [list [expr {abs($arrival + $gate_delay - $target_arrival)}] $distance $net]
    }
    set best {}
    foreach estimate [lrange [lsort -real -index 0 $estimates] 0 5] {
        lassign $estimate - distance net
        $gate_clock connect $net
        set arrival [macro_arrival $iterm]
        $gate_clock disconnect
        if {![llength $best] || abs($arrival - $target_arrival) < abs([lindex $best 0] - $target_arrival)} {
            set best [list $arrival $distance $net]
        }
    }
    lassign $best arrival distance net
    $gate_clock connect $net
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] through [$gate getName] on [$net getName],\
        [format %.1f $distance] um away, gate [format %.1f $gate_delay] ps,\
        clock at [format %.1f $arrival] ps for [format %.1f $target_arrival] ps"
}
estimate_parasitics -placement

# Propagated clocks from here on, with the port budgets counted from the
# tree's mean arrival
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# Lane leaves
# Each lane's registers at the pins get a leaf buffer of their own, hung on
# the net that fed most of them, so that the whole lane sees one clock edge.
# That is the input lane's capture registers and each transmit lane's output
# registers.
set leaf_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
proc own_leaf {name pins {parent ""}} {
    set registers {}
    set parents {}
    set x 0
    set y 0
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        set leaf_driver [[driver_of [$iterm getNet]] getInst]
        if {[regexp {^clk_(tx\d_leaf|rx_capture)_buffer$} [$leaf_driver getName]]} {
            puts "$name: [[$iterm getInst] getName] is already on [$leaf_driver getName]"
            continue
        }
        lappend registers $iterm
        lappend parents [[[$leaf_driver findITerm A] getNet] getName]
        lassign [iterm_xy $iterm] register_x register_y
        set x [expr {$x + $register_x}]
        set y [expr {$y + $register_y}]
    }
    set leaf [odb::dbInst_create $::block $::leaf_master ${name}_buffer]
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    if {$parent eq ""} {
        set parent [most_common $parents]
    }
    [$leaf findITerm A] connect [$::block findNet $parent]
    [$leaf findITerm Y] connect $net
    $leaf setLocation [expr {round($x / [llength $registers])}] [expr {round($y / [llength $registers])}]
    $leaf setPlacementStatus PLACED
    foreach iterm $registers {
        $iterm disconnect
        $iterm connect $net
    }
    puts "$name: [llength $registers] registers, fed from $parent"
    return $net
}

proc register_clock_pins {pins} {
    set clock_pins {}
    foreach pin $pins {
        if {![$pin is_top_level_port]} {
            lappend clock_pins [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
        }
    }
    return $clock_pins
}

# The input lane's leaf hangs straight on the mux output. The tree builder
# pads the rest of the clk_rx tree with delay buffers to meet its clock gate,
# which put the capture registers at 181 ps from the pin against the 150 ps
# allowed.
own_leaf clk_rx_capture [register_clock_pins [get_fanout -from [get_ports rx_*] -endpoints_only -flat]] clk_rx_int
foreach lane {0 1 2} {
    set lane_leaf($lane) [own_leaf clk_tx${lane}_leaf \
        [get_fanin -to [get_ports tx${lane}_*] -startpoints_only -flat]]
}

# Forwarded lane clocks
# Each clk_txN output buffer moves from the tree's root onto its lane's leaf
# and takes the same cell as the lane's data bits. Between them goes a chain
# of buffers that stands in for the registers' clock-to-output delay and
# output inverter, so that data and clock leave the pins together.
foreach lane {0 1 2} {
    set data_buffers {}
    foreach port [get_ports tx${lane}_*] {
        set driver [driver_of [[$block findBTerm [get_name $port]] getNet]]
        lappend data_buffers [[[$driver getInst] getMaster] getName]
    }
    set output_buffer [[driver_of [[$block findBTerm clk_tx$lane] getNet]] getInst]
    $output_buffer swapMaster [[ord::get_db] findMaster [most_common $data_buffers]]
    [$output_buffer findITerm A] disconnect
    [$output_buffer findITerm A] connect $lane_leaf($lane)
}

# Tree buffers left without a load, such as the branch that fed the output
# buffers before
set removed 1
while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
        if {![is_buffer $inst] || ![regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
}
detailed_placement
estimate_parasitics -placement

# The chain grows one buffer at a time while the clock is early for the
# lane's median pin, that is while half the difference between its hold and
# setup slack exceeds half a buffer. The median leaves out a bit whose data
# comes from elsewhere, which then shows in the reports.
proc lane_offset {lane} {
    set offsets {}
    foreach port [get_ports tx${lane}_*] {
        lappend offsets [expr {([get_property $port slack_min] - [get_property $port slack_max]) / 2.0}]
    }
    set offsets [lsort -real $offsets]
    return [lindex $offsets [expr {[llength $offsets] / 2}]]
}

foreach lane {0 1 2} {
    set output_input [get_pins -of_objects [get_cells -of_objects \
        [get_pins -of_objects [get_nets clk_tx$lane] -filter "direction == output"]] -filter "direction == input"]
    set offset [lane_offset $lane]
    set step 18.0
    set count 0
    while {$offset > $step / 2.0 && $count < 10} {
        insert_buffer -load_pins $output_input -buffer_cell BUFx2_ASAP7_75t_L \
            -buffer_name clk_tx${lane}_delay -net_name clk_tx${lane}_delayed
        estimate_parasitics -placement
        set new_offset [lane_offset $lane]
        set step [expr {max(5.0, $offset - $new_offset)}]
        set offset $new_offset
        incr count
    }
    puts "clk_tx$lane: $count delay buffers, clock [format %.1f $offset] ps early for the median pin"

    # Fine step
    # A whole buffer moves the clock by about 15 ps, so the chain leaves it
    # up to half of that early, and the lane's setup slack then stays that
    # much below its hold slack (7.5 ps early in run 11, whose worst setup
    # slack at SS was a lane's). One chain buffer at a time takes its RVT
    # twin, a few ps slower, while that brings the offset nearer zero.
    foreach inst [get_cells -quiet clk_tx${lane}_delay*] {
        if {$offset <= 1.0} {
            break
        }
        set db_inst [$block findInst [get_name $inst]]
        set old_master [$db_inst getMaster]
        set slower [[ord::get_db] findMaster [string map {_ASAP7_75t_L _ASAP7_75t_R} [$old_master getName]]]
        if {$slower eq "NULL" || $slower eq $old_master} {
            continue
        }
        $db_inst swapMaster $slower
        estimate_parasitics -placement
        set new_offset [lane_offset $lane]
        if {abs($new_offset) < abs($offset)} {
            puts "clk_tx$lane: [get_name $inst] to [$slower getName], clock [format %.1f $new_offset] ps early"
            set offset $new_offset
        } else {
            $db_inst swapMaster $old_master
            estimate_parasitics -placement
        }
    }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency -clocks {clk_pix clk_rx hclk} -digits 1
write_db $build/4_1_cts.odb
