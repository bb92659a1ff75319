# hdrr functional mode (ps, fF)

set sdc_dir [file dirname [info script]]
source /opt/signoff/sdc.tcl

# clk_pix
create_clock -name clk_pix -period 841.75 [get_ports clk_pix]
set_clock_uncertainty -setup 25 [get_clocks clk_pix]
set_clock_uncertainty -hold 8 [get_clocks clk_pix]

# clk_rx
create_clock -name clk_rx -period 841.75 [get_ports clk_rx]
set_clock_uncertainty -setup 25 [get_clocks clk_rx]
set_clock_uncertainty -hold 8 [get_clocks clk_rx]

# hclk
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Forwarded lane clocks
foreach lane {0 1 2} {
    create_generated_clock -name clk_tx$lane -source [get_ports clk_pix] -divide_by 1 [get_ports clk_tx$lane]
}
set_clock_uncertainty -setup 10 [get_clocks clk_tx*]
set_clock_uncertainty -hold 8 [get_clocks clk_tx*]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test_mode is low in functional mode, so the clock muxes pass clk_rx and
# hclk and the reset synchronizers follow their pins.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional mode, so every scan flop takes its functional
# input and every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# Input of a clock mux's output cell that only the given clock reaches
proc mux_input {net clock_port other_port} {
    set output [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $output] != 1} {
        error "clock mux output net $net has no single driver"
    }
    set found {}
    foreach pin [get_pins -of_objects [$output instance] -filter "direction == input"] {
        set sources {}
        foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs all] {
            lappend sources [get_full_name $start]
        }
        if {$clock_port in $sources && $other_port ni $sources} {
            lappend found $pin
        }
    }
    if {![llength $found]} {
        error "no input of the clock mux on $net is reached by $clock_port alone"
    }
    return $found
}

# clk_pix never passes the clock muxes in this mode. The case analysis above
# keeps it out of timing, but the clock network that check_setup reads ignores
# constants and would give every register behind the mux two clocks, so the
# mux's clk_pix input is cut as well. A disabled pin blocks every path through
# it, so only the input that clk_pix alone reaches is taken (PDVerse STA Mentor
# Guide, "What is the difference between set_false_path/set_max_delay and the
# more surgical set_disable_timing, and how does exception precedence resolve
# conflicts between them?", Common Mistake).
set_disable_timing [mux_input clk_rx_int clk_pix clk_rx]
# clk_pix input of the hclk mux, cut for the same reason.
set_disable_timing [mux_input hclk_int clk_pix hclk]

source [file join $sdc_dir hdrr_common.sdc]

# Port budgets count from the mean clock arrival at the registers, once the
# tree is built.
foreach clock {clk_pix clk_rx hclk} {
    set mean_arrival($clock) [at_mean_arrival $clock]
}

# Input lane, against the clk_rx pin
set rx_lane [get_ports rx_*]
set_input_delay -clock clk_rx -min 300 $rx_lane
set_input_delay -clock clk_rx -max 460 $rx_lane

# Transmit lanes, each against its own clock at the pins. Data and clock leave
# on the same clk_pix edge, so the setup check is moved onto that edge and the
# hold check with it. -max -35 and -min 35 let every bit switch from 35 ps
# before to 35 ps after the clock edge.
foreach lane {0 1 2} {
    set lane_ports [get_ports tx${lane}_*]
    set_output_delay -clock clk_tx$lane -max -35 $lane_ports
    set_output_delay -clock clk_tx$lane -min 35 $lane_ports
    # Same-edge setup check between a lane and its forwarded clock.
    set_multicycle_path 0 -setup -to $lane_ports
    # Hold on that same edge, following the setup move above.
    set_multicycle_path -1 -hold -to $lane_ports
}

# AHB-Lite
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hready hwdata*}]
set_input_delay {*}$mean_arrival(hclk) -min 0 $ahb_inputs
set_input_delay {*}$mean_arrival(hclk) -max 1100 $ahb_inputs
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$mean_arrival(hclk) -min 0 $ahb_outputs
set_output_delay {*}$mean_arrival(hclk) -max 1000 $ahb_outputs

# Test controls, against clk_pix
set test_controls [get_ports {test_mode scan_en}]
set_input_delay {*}$mean_arrival(clk_pix) -min 0 $test_controls
set_input_delay {*}$mean_arrival(clk_pix) -max 420.875 $test_controls

# Scan ports, each against the clock of its own chain. A chain stays inside
# one domain, so a port that reaches two clocks is an error. Before the chains
# are stitched the ports reach no register and take clk_pix.
proc chain_clock {pins} {
    set names {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} {
            continue
        }
        foreach cell_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
            foreach clock [get_property $cell_pin clocks] {
                lappend names [get_name $clock]
            }
        }
    }
    set names [lsort -unique $names]
    if {[llength $names] > 1} {
        error "scan port reaches registers of [join $names {, }]"
    }
    if {![llength $names]} {
        return clk_pix
    }
    return [lindex $names 0]
}

foreach port [get_ports scan_in*] {
    set clock [chain_clock [get_fanout -from $port -endpoints_only -flat]]
    set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set_input_delay {*}$mean_arrival($clock) -min 0 $port
    set_input_delay {*}$mean_arrival($clock) -max $half_period $port
}
foreach port [get_ports scan_out*] {
    set clock [chain_clock [get_fanin -to $port -startpoints_only -flat]]
    set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
    set_output_delay {*}$mean_arrival($clock) -min 0 $port
    set_output_delay {*}$mean_arrival($clock) -max $half_period $port
}

# Crossings and asynchronous resets
source [file join $sdc_dir hdrr_crossings.sdc]
