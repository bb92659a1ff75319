# Port drive, load and derates shared by both modes

# Ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The SRAM and register file views are typical only, so their own delays carry
# twice the derate of the cells around them.
foreach macro {fakeram_256x64 fakeregfile_32x46} {
    set views [get_lib_cells */$macro]
    if {![llength $views]} {
        error "no Liberty view of $macro is loaded"
    }
    set_timing_derate -cell_delay -early 0.90 $views
    set_timing_derate -cell_delay -late 1.10 $views
}
