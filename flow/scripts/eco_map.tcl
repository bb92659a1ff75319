# Mapping of the ECO's logic, eco/slip_cells.v, with release 1.2's libraries
yosys -import

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set build $::env(BUILD_DIR)
set logic_libs [list \
    $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz]
foreach lib $logic_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang eco/slip_cells.v
synth -top slip_cells -flatten -noabc

# Area mapping by &nf, which gave the fewest cells: the new paths are short,
# and every cell counts against the ECO's budget of added cells. The cells
# kept out are those of synthesis.
set abc_args {}
foreach lib $logic_libs {
    lappend abc_args -liberty $lib
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*} {
    lappend abc_args -dont_use $pattern
}
abc -script "+strash;&get -n;&dch;&nf -a;&put;topo" {*}$abc_args
opt_clean -purge
check -assert -mapped
tee -o $build/slip_cells_stat.txt stat
write_verilog -noattr $build/slip_cells.v
