# hdrr floorplan
source $::env(FLOW_DIR)/scripts/load.tcl

set build $::env(BUILD_DIR)
read_verilog $build/synth.v
link_design hdrr

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build/2_floorplan.rpt w]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Area after the scan swap
# The core is sized from the netlist as it will be once every DFFHQNx1 has
# become an SDFHx1, because utilization is measured after that swap.
set site_width 0.054
set row_height 0.27
set flop_master [$db findMaster DFFHQNx1_ASAP7_75t_L]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set swap_growth [expr {[um [$scan_master getWidth]] * [um [$scan_master getHeight]] \
    - [um [$flop_master getWidth]] * [um [$flop_master getHeight]]}]

set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match DFFHQNx1_* [$master getName]]} {
            incr flop_count
        }
    }
}
set scan_cell_area [expr {$cell_area + $flop_count * $swap_growth}]

# Outline
# The die is 1.6 times as wide as it is tall. A 2.16-um margin around the core
# holds the pins and puts the core origin on both the row grid and the M4
# track grid, so macros placed flush with the core edge have their pins on track.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(DIE_ASPECT)
set margin 2.16
set core_target [expr {($scan_cell_area + $macro_area) / $utilization}]

# Solve (aspect * H - 2m) (H - 2m) = core area for the die height H.
set a $aspect
set b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_height_guess [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set rows [expr {round(($die_height_guess - 2.0 * $margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$core_target / $core_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

initialize_floorplan \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
    -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

puts $report "cell_area_synth_um2 [format %.2f $cell_area]"
puts $report "flops_swapped $flop_count"
puts $report "cell_area_scan_um2 [format %.2f $scan_cell_area]"
puts $report "macro_area_um2 [format %.2f $macro_area]"
puts $report "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $report "core_um [format %.3f [expr {$core_x1 - $core_x0}]] [format %.3f [expr {$core_y1 - $core_y0}]]"

# Macros
proc find_macro {master_name pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master_name matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc place_macro_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts $::report "macro [$inst getName] $orient [format %.3f [um [$box xMin]]] [format %.3f [um [$box yMin]]] [format %.3f [um [$box xMax]]] [format %.3f [um [$box yMax]]]"
}

set luma_a [find_macro fakeram_256x64 *u_luma*u_bank_a*]
set luma_b [find_macro fakeram_256x64 *u_luma*u_bank_b*]
set chroma_a [find_macro fakeram_256x64 *u_chroma*u_bank_a*]
set chroma_b [find_macro fakeram_256x64 *u_chroma*u_bank_b*]
set forward [find_macro fakeram_256x64 *u_tse*u_fwd*]
set buffer [find_macro fakeregfile_32x46 *u_eb*]

set ram_width [um [[$luma_a getMaster] getWidth]]
set regfile_height [um [[$buffer getMaster] getHeight]]

# Keep-out around every macro. 2.16 um (40 sites, 8 rows) keeps cells and
# their followpin vias clear of the macro edge, which leaves the M4 pins free
# to reach and gives the core grid room to end before the macro grid begins.
set halo 2.16

# Each table pair faces a read channel that holds the address, entry select
# and write registers and the hold buffers of both macros. Two macros with 73
# inputs each, five BUFx2 hold buffers an input (42 um2) and about 120 um2 of
# registers and select logic need about 310 um2 of rows at 52%, which is
# 7.4 um beside a 42-um macro. Adding both halos gives 11.8 um, rounded up to
# 12.96 um (240 sites).
set channel 12.96

# The two banks of a pair stand back to back with their halos touching, so
# no short row is left between them.
set back_gap [expr {2.0 * $halo}]

# Fakeram pins are on the macro's west edge: MY puts them east, R0 west.
set x $core_x0
place_macro_at $luma_a $x $core_y0 MY
set x [expr {[snap [expr {$x + $ram_width + $channel}] $site_width]}]
place_macro_at $luma_b $x $core_y0 R0
set x [expr {[snap [expr {$x + $ram_width + $back_gap}] $site_width] + $site_width}]
place_macro_at $chroma_a $x $core_y0 MY
set x [expr {[snap [expr {$x + $ram_width + $channel}] $site_width]}]
place_macro_at $chroma_b $x $core_y0 R0
set table_row_end [expr {$x + $ram_width}]

# The forward curve sits in the south-east corner facing the engine, and the
# elastic buffer in the north-west corner under the input lane facing east.
# Both are snapped inward to the track grid, which leaves less than one track
# to the core edge.
place_macro_at $forward [snap [expr {$core_x1 - $ram_width}] 0.048] $core_y0 R0
place_macro_at $buffer $core_x0 [snap [expr {$core_y1 - $regfile_height}] 0.048] MY

# The keep-outs are hard placement blockages as well as cut rows, so that
# global placement leaves them empty too.
foreach inst [list $luma_a $luma_b $chroma_a $chroma_b $forward $buffer] {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max($core_x0, [um [$box xMin]] - $halo)}] [expr {max($core_y0, [um [$box yMin]] - $halo)}] \
        [expr {min($core_x1, [um [$box xMax]] + $halo)}] [expr {min($core_y1, [um [$box yMax]] + $halo)}]]
}

# Pins
# North edge, west to east, in the display subsystem's order. Each lane's
# forwarded or capture clock sits in the middle of its lane.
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

set input_lane [lane clk_rx [concat [bus rx_y 9 0] [bus rx_cb 9 0] [bus rx_cr 9 0] rx_de rx_hs rx_vs]]
set tx0_lane [lane clk_tx0 [concat [bus tx0_data 15 0] tx0_de tx0_hs tx0_vs]]
set tx1_lane [lane clk_tx1 [concat [bus tx1_data 15 0] tx1_de]]
set tx2_lane [lane clk_tx2 [concat [bus tx2_data 15 0] tx2_de]]
set ahb [concat hclk hresetn hsel [bus haddr 11 0] [bus htrans 1 0] hwrite [bus hsize 2 0] hready \
    [bus hwdata 31 0] [bus hrdata 31 0] hreadyout hresp]
set north_groups [list $input_lane $tx0_lane $tx1_lane $tx2_lane $ahb]

set north_count 0
foreach group $north_groups {
    incr north_count [llength $group]
}
if {$north_count != 178} {
    error "north edge has $north_count pins, expected 178"
}

# Pins are spread evenly over the edge less a corner margin, with a gap of
# four pitches between groups. Positions are on the M5 track grid.
set corner_keepout 4.0
set group_gap 4
set slots [expr {$north_count + $group_gap * ([llength $north_groups] - 1)}]
set pitch [expr {($die_width - 2.0 * $corner_keepout) / ($slots - 1)}]
set m5_offset 0.012
set m5_pitch 0.048
set m4_offset 0.012
set m4_pitch 0.048
set pin_width 0.024
set pin_length 0.384

proc on_track {value offset pitch} {
    return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc place_edge_pin {name layer x y size} {
    if {[$::block findBTerm $name] eq "NULL"} {
        error "port $name not found"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# The pin placer reports every pin that it pulls inside the die edge.
suppress_message PPL 70

set slot 0
foreach group $north_groups {
    foreach name $group {
        set x [on_track [expr {$corner_keepout + $slot * $pitch}] $m5_offset $m5_pitch]
        place_edge_pin $name M5 $x $die_height [list $pin_width $pin_length]
        incr slot
    }
    incr slot $group_gap
}

# West edge, just south of the elastic buffer
set y [on_track [expr {$core_y1 - $regfile_height - $halo - 1.0}] $m4_offset $m4_pitch]
place_edge_pin rst_rx_n M4 0 $y [list $pin_length $pin_width]

# South edge, between the table row and the forward-curve macro, with the
# pixel clock in the middle.
set south [concat [bus scan_in 7 0] test_mode scan_en clk_pix rst_pix_n [bus scan_out 7 0]]
set south_x0 [expr {$table_row_end + $halo + 4.0}]
set south_x1 [expr {[um [[$forward getBBox] xMin]] - $halo - 4.0}]
set south_pitch [expr {($south_x1 - $south_x0) / ([llength $south] - 1)}]
set south_pitch [expr {min($south_pitch, 2.0)}]
set south_start [expr {($south_x0 + $south_x1) / 2.0 - $south_pitch * ([llength $south] - 1) / 2.0}]
set i 0
foreach name $south {
    set x [on_track [expr {$south_start + $i * $south_pitch}] $m5_offset $m5_pitch]
    place_edge_pin $name M5 $x 0 [list $pin_width $pin_length]
    incr i
}

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a pin: $unplaced"
}
puts $report "north_pins $north_count"

# Scan flops
source $::env(FLOW_DIR)/scripts/scan_swap.tcl

# Utilization after the swap
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set measured [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts $report "utilization_pct [format %.2f $measured]"
if {abs($measured - $::env(CORE_UTILIZATION)) > 1.0} {
    error "utilization [format %.2f $measured]% is off the $::env(CORE_UTILIZATION)% target"
}

# Taps
# The kit's taps go every 25 um in a checkerboard, and the row ends next to
# macros and at the core edge get one as an endcap.
tapcell \
    -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo \
    -halo_width_y $halo

# Power grid
source $::env(FLOW_DIR)/scripts/pdn.tcl

# Checks
set grid_errors 0
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "power grid $net: $message"
        incr grid_errors
    }
}
if {$grid_errors > 0} {
    error "unconnected supply"
}
source $::env(FLOW_DIR)/scripts/check_macros.tcl

set taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        incr taps
    }
}
puts $report "taps $taps"
puts $report "instances [llength [$block getInsts]]"
close $report

write_db $build/2_floorplan.odb
