# Synthesis of hdrr at the slow corner
yosys -import

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set build $::env(BUILD_DIR)
set frac_w $::env(FRAC_W)
set period_ps $::env(CLOCK_PERIOD_PS)

# Libraries
# Logic maps to RVT only. Registers come from the LVT sequential library, and
# the RVT one is read as well because the RTL instantiates the RVT clock gate.
set logic_libs [list \
    $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz]
set register_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set gate_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeregfile_32x46.lib]

foreach lib [concat $logic_libs $register_lib $gate_lib $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Cells kept out of mapping
# Every register must be DFFHQNx1 (swapped for SDFHx1 after the floorplan) or,
# in the reset synchronizers only, DFFASRHQNx1. No other flop has a scan twin.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*
    DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ*
}
set dont_use_args {}
foreach pattern $dont_use {
    lappend dont_use_args -dont_use $pattern
}

# RTL
set rtl_files {}
foreach pattern $::env(RTL_FILES) {
    foreach path [lsort [glob $pattern]] {
        if {[string first rtl/models/ $path] < 0} {
            lappend rtl_files $path
        }
    }
}
read_slang -D SYNTHESIS --top hdrr -G FRAC_W=$frac_w {*}$rtl_files
setattr -unset init
hierarchy -check -top hdrr

# Generic synthesis
# Multipliers are Booth encoded and carries use a Kogge-Stone prefix network.
# The kit's full and half adder cells are left out on purpose: their ripple
# chains were far slower at this clock than what ABC builds from plain gates.
synth -top hdrr -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
opt -purge

# Register names
# Each flop takes the name of the RTL signal it drives, so the netlist, the
# layout and the equivalence check all speak of the same registers.
splitnets
yosys rename -wire -suffix _reg {t:$*DFF*}

# Flops
dfflibmap -liberty $register_lib {*}$dont_use_args
opt

# Logic
setundef -zero
set abc_args {}
foreach lib $logic_libs {
    lappend abc_args -liberty $lib
}
set constraints $build/abc.constr
set out [open $constraints w]
puts $out "set_driving_cell BUFx2_ASAP7_75t_R"
puts $out "set_load 3.898"
close $out
# Delay-driven mapping against the clock period, then buffering and sizing.
set abc_script "+strash;dch;map -D $period_ps -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
abc -script $abc_script -constr $constraints {*}$abc_args {*}$dont_use_args

# Clean up
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert -mapped

# Reports
set stat_libs {}
foreach lib [concat $logic_libs $register_lib $gate_lib $macro_libs] {
    lappend stat_libs -liberty $lib
}
tee -q -o $build/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
