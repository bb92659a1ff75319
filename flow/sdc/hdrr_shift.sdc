# hdrr scan shift mode (ps, fF)

set sdc_dir [file dirname [info script]]
source /opt/signoff/sdc.tcl

# clk_pix at 200 MHz clocks every register, through the clock muxes too
create_clock -name clk_pix -period 5000 [get_ports clk_pix]

# Forwarded lane clocks
foreach lane {0 1 2} {
    create_generated_clock -name clk_tx$lane -source [get_ports clk_pix] -divide_by 1 [get_ports clk_tx$lane]
}

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# test_mode is high while shifting, so both clock muxes select clk_pix and
# the reset synchronizers ignore their pins.
set_case_analysis 1 [get_ports test_mode]
source [file join $sdc_dir hdrr_common.sdc]

# Every port against the mean clk_pix arrival
set shift_timing [at_mean_arrival clk_pix]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$shift_timing -min 0 $inputs
set_input_delay {*}$shift_timing -max 2000 $inputs
set outputs [get_ports {tx0_* tx1_* tx2_* hrdata* hreadyout hresp scan_out*}]
set_output_delay {*}$shift_timing -min 0 $outputs
set_output_delay {*}$shift_timing -max 2000 $outputs

# scan_en is high while shifting, so every scan flop takes its scan input and
# every clock gate is open. OpenSTA then passes no edge through the gates and
# its own reports leave the gated registers untimed in this mode, while
# sign-off times them. It is set after the port budgets, because set before
# them it leaves every gated register out of OpenSTA's mean clk_pix arrival,
# and the flow then counts the budgets from another register than sign-off.
set_case_analysis 1 [get_ports scan_en]
