# Synthesis of hdrr at the slow corner
yosys -import

set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set build $::env(BUILD_DIR)
set frac_w $::env(FRAC_W)
set abc_delay_ps $::env(ABC_DELAY_PS)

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
# Multipliers are Booth encoded and carries use a Kogge-Stone prefix network,
# and ABC maps the whole netlist for delay. A trial at FRAC_W 14 with the
# kit's full and half adder cells and ABC's default script left clk_pix
# 1.4 ns short before placement, where this script met it with 48 ps to
# spare, for 48% more cells and 36% more cell area.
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
# Each output drives about four buffer inputs (3.9 fF).
set constraints $build/abc.constr
set out [open $constraints w]
puts $out "set_driving_cell BUFx2_ASAP7_75t_R"
puts $out "set_load 3.898"
close $out
# Delay-driven mapping, then buffering and sizing. The target is set in the
# Makefile; placement repair takes the paths that need more.
set abc_script "+strash;dch;map -D $abc_delay_ps -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"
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
set stat [tee -q -o $build/synth_stat.txt -s result.string stat {*}$stat_libs]

set cells 0
set flops 0
set macros 0
set cell_area 0.0
set macro_area 0.0
foreach line [split $stat "\n"] {
    if {![regexp {^\s*(\d+)\s+([0-9][0-9.eE+-]*)\s+(\S+)\s*$} $line -> count area type]} {
        continue
    }
    if {$type eq "cells"} {
        continue
    }
    if {[string match fake* $type]} {
        incr macros $count
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    incr cells $count
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFF* $type]} {
        incr flops $count
    }
}
if {$cells == 0 || $flops == 0 || $macros != 6} {
    error "cell statistics not understood: $cells cells, $flops flops, $macros macros"
}
set out [open $build/synth.rpt w]
puts $out "frac_w $frac_w"
puts $out "cells $cells"
puts $out "flops $flops"
puts $out "macros $macros"
puts $out "cell_area_um2 [format %.1f $cell_area]"
puts $out "macro_area_um2 [format %.1f $macro_area]"
close $out

write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
