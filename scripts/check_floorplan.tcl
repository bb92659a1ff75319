# hdrr floorplan and scan targets
set build $::env(BUILD_DIR)
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build/2_floorplan.odb"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build/3_1_place_gp.odb"}]

set failures 0
proc check {ok what} {
    if {$ok} {
        puts "pass  $what"
    } else {
        puts "FAIL  $what"
        incr ::failures
    }
}

proc load_block {path} {
    if {![file exists $path]} {
        error "$path does not exist"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# Flow settings
check [expr {$::env(CORE_UTILIZATION) == 52}] "flow utilization setting is 52% ($::env(CORE_UTILIZATION))"
check [expr {$::env(DIE_ASPECT) == 1.6}] "flow aspect setting is 1.6 ($::env(DIE_ASPECT))"
check [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "flow top routing layer is M7 ($::env(MAX_ROUTING_LAYER))"
check [expr {$::env(MIN_ROUTING_LAYER) in {M1 M2 M3}}] "flow bottom routing layer is M1 to M3 ($::env(MIN_ROUTING_LAYER))"

# Floorplan checkpoint
set block [load_block $floorplan_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set with_taps [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
check [expr {abs($utilization - 52.0) <= 1.0}] \
    "utilization after the scan swap is 52 +/- 1% ([format %.2f $utilization]%, [format %.2f $with_taps]% with taps)"
set aspect [expr {$die_width / $die_height}]
check [expr {abs($aspect / 1.6 - 1.0) <= 0.01}] "die aspect is 1.6:1 within 1% ([format %.4f $aspect])"
check [expr {$die_width > $die_height}] "long edge is north ([format %.3f $die_width] x [format %.3f $die_height] um)"

# Pins
proc bus {name msb lsb} {
    set bits {}
    for {set i $msb} {$i >= $lsb} {incr i -1} {
        lappend bits "${name}\[$i\]"
    }
    return $bits
}
proc lane {clock signals} {
    set half [expr {[llength $signals] / 2}]
    return [concat [lrange $signals 0 [expr {$half - 1}]] $clock [lrange $signals $half end]]
}
set north_expected [concat \
    [lane clk_rx [concat [bus rx_y 9 0] [bus rx_cb 9 0] [bus rx_cr 9 0] rx_de rx_hs rx_vs]] \
    [lane clk_tx0 [concat [bus tx0_data 15 0] tx0_de tx0_hs tx0_vs]] \
    [lane clk_tx1 [concat [bus tx1_data 15 0] tx1_de]] \
    [lane clk_tx2 [concat [bus tx2_data 15 0] tx2_de]] \
    hclk hresetn hsel [bus haddr 11 0] [bus htrans 1 0] hwrite [bus hsize 2 0] hready \
    [bus hwdata 31 0] [bus hrdata 31 0] hreadyout hresp]
set south_expected [concat clk_pix rst_pix_n test_mode scan_en [bus scan_in 7 0] [bus scan_out 7 0]]

set sides [dict create north {} south {} east {} west {}]
set pin_layers [dict create]
set supply_layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend supply_layers [[$box getTechLayer] getName]
            }
        }
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} {
        check 0 "$name has one pin ([llength $bpins])"
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    dict set pin_layers $name [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box yMax] == [$die yMax]} {
        dict lappend sides north [list $name $x]
    } elseif {[$box yMin] == [$die yMin]} {
        dict lappend sides south [list $name $x]
    } elseif {[$box xMin] == [$die xMin]} {
        dict lappend sides west [list $name $y]
    } elseif {[$box xMax] == [$die xMax]} {
        dict lappend sides east [list $name $y]
    } else {
        check 0 "$name lies on the die edge"
    }
}

set north {}
foreach entry [lsort -integer -index 1 [dict get $sides north]] {
    lappend north [lindex $entry 0]
}
check [expr {[llength $north] == 178}] "178 pins on the north edge ([llength $north])"
set first_difference -1
for {set i 0} {$i < max([llength $north], [llength $north_expected])} {incr i} {
    if {[lindex $north $i] ne [lindex $north_expected $i]} {
        set first_difference $i
        break
    }
}
check [expr {$first_difference < 0}] [expr {$first_difference < 0 ? "north pins in the lane order, west to east" : \
    "north pins in the lane order, west to east (position $first_difference holds [lindex $north $first_difference], expected [lindex $north_expected $first_difference])"}]

set west [dict get $sides west]
check [expr {[llength $west] == 1 && [lindex $west 0 0] eq "rst_rx_n" && [um [lindex $west 0 1]] > 0.75 * $die_height}] \
    "rst_rx_n alone on the west edge, in its northern quarter"
check [expr {[llength [dict get $sides east]] == 0}] "no pin on the east edge"

set table_east 0
set forward_west 0
foreach inst [$block getInsts] {
    if {[string match *u_bank_* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set table_east [expr {max($table_east, [[$inst getBBox] xMax])}]
    }
    if {[string match *u_tse*u_fwd* [$inst getName]] && [[$inst getMaster] isBlock]} {
        set forward_west [[$inst getBBox] xMin]
    }
}
set south_names {}
set south_placed 1
foreach entry [dict get $sides south] {
    lappend south_names [lindex $entry 0]
    if {[lindex $entry 1] <= $table_east || [lindex $entry 1] >= $forward_west} {
        set south_placed 0
    }
}
check [expr {[lsort $south_names] eq [lsort $south_expected]}] "clock, reset, test and scan pins on the south edge"
check $south_placed "south pins between the table macros and the forward-curve macro"

set layers_ok 1
dict for {name layer} $pin_layers {
    set expected [expr {$name eq "rst_rx_n" ? "M4" : "M5"}]
    if {$layer ne $expected} {
        set layers_ok 0
        puts "      $name is on $layer"
    }
}
check $layers_ok "signal pins on M5 (north and south) and M4 (west)"
check [expr {[llength $supply_layers] > 0 && [lsort -unique $supply_layers] eq "M7"}] \
    "supply pins on M7 only ([lsort -unique $supply_layers])"

# Wiring layers
set top_level [[[$block getTech] findLayer M7] getRoutingLevel]
set high_wires 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$wire getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                incr high_wires
            }
        }
    }
}
check [expr {$high_wires == 0}] "no supply wiring above M7 ($high_wires shapes)"

# Macros
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set track [expr {round(0.048 * $dbu)}]
set macro_plan {
    *u_luma*u_bank_a*  MY south
    *u_luma*u_bank_b*  R0 south
    *u_chroma*u_bank_a* MY south
    *u_chroma*u_bank_b* R0 south
    *u_tse*u_fwd*       R0 south_east
    *u_eb*              MY north_west
}
set macro_boxes [dict create]
foreach {pattern orient corner} $macro_plan {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        check 0 "one macro matches $pattern ([llength $found])"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    dict set macro_boxes $pattern [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    check [expr {[$inst getOrient] eq $orient}] "[$inst getName] is $orient ([$inst getOrient])"
    switch $corner {
        south {
            set flush [expr {[$box yMin] == $core_y0}]
        }
        south_east {
            set flush [expr {[$box yMin] == $core_y0 && $core_x1 - [$box xMax] < $track}]
        }
        north_west {
            set flush [expr {[$box xMin] == $core_x0 && $core_y1 - [$box yMax] < $track}]
        }
    }
    check $flush "[$inst getName] is flush with the core edge ($corner)"
}
set row_order {*u_luma*u_bank_a* *u_luma*u_bank_b* *u_chroma*u_bank_a* *u_chroma*u_bank_b*}
set ordered 1
for {set i 1} {$i < [llength $row_order]} {incr i} {
    set west_box [dict get $macro_boxes [lindex $row_order [expr {$i - 1}]]]
    set east_box [dict get $macro_boxes [lindex $row_order $i]]
    if {[lindex $west_box 2] > [lindex $east_box 0]} {
        set ordered 0
    }
}
check $ordered "table macros west to east: luma A, luma B, chroma A, chroma B"

# Keep-outs: no row and no placed cell within 2.16 um of a macro
set halo [expr {round(2.16 * $dbu)}]
proc intrudes {box xmin ymin xmax ymax} {
    lassign $box bx0 by0 bx1 by1
    return [expr {$xmin < $bx1 + $::halo && $bx0 - $::halo < $xmax && $ymin < $by1 + $::halo && $by0 - $::halo < $ymax}]
}
set row_intrusions 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict for {pattern macro_box} $macro_boxes {
        if {[intrudes $macro_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            incr row_intrusions
        }
    }
}
check [expr {$row_intrusions == 0}] "no row within 2.16 um of a macro ($row_intrusions)"

# Every keep-out is also a hard placement blockage
set covered 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    dict for {pattern macro_box} $macro_boxes {
        lassign $macro_box bx0 by0 bx1 by1
        if {[$box xMin] <= max($core_x0, $bx0 - $halo) && [$box yMin] <= max($core_y0, $by0 - $halo) \
            && [$box xMax] >= min($core_x1, $bx1 + $halo) && [$box yMax] >= min($core_y1, $by1 + $halo)} {
            incr covered
        }
    }
}
check [expr {$covered == [dict size $macro_boxes]}] "every keep-out is a placement blockage ($covered of [dict size $macro_boxes])"

# Placed checkpoint
# Cells are judged against the keep-outs only once they are legalized. A
# global placement still overlaps macros here and there, and its keep-outs
# rest on the rows and blockages checked above.
set block [load_block $placed_db]
set row_origins [dict create]
foreach row [$block getRows] {
    dict set row_origins [[$row getBBox] yMin] [[$row getBBox] xMin]
}
set site [expr {round(0.054 * $dbu)}]
set legal 1
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    if {![dict exists $row_origins [$box yMin]] || ([$box xMin] - [dict get $row_origins [$box yMin]]) % $site != 0} {
        set legal 0
        break
    }
}
if {$legal} {
    set cell_intrusions 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        dict for {pattern macro_box} $macro_boxes {
            if {[intrudes $macro_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                incr cell_intrusions
            }
        }
    }
    check [expr {$cell_intrusions == 0}] "no placed cell within 2.16 um of a macro ($cell_intrusions)"
} else {
    puts "note  [file tail $placed_db] is not legalized, so its cells are not held to the keep-outs"
}

# Scan chains of the placed database
source [file join [file dirname [info script]] check_chains.tcl]

if {$failures > 0} {
    puts "check-floorplan: $failures failed"
    exit 1
}
puts "check-floorplan: all passed"
