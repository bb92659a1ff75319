# Kit and macro views, at the slow corner unless a stage sets corners first
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
if {![info exists corners]} {
    set corners SS
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeregfile_32x46.lef

# The SIMPLE libraries have a few timing groups on output pins, which the
# reader reports and ignores.
suppress_message STA 1212
if {[llength $corners] > 1} {
    define_corners {*}$corners
}

# The macros have one typical view, which serves every corner.
foreach corner $corners {
    set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach vt {RVT LVT SLVT} {
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    read_liberty {*}$corner_option $lib_dir/fakeram_256x64.lib
    read_liberty {*}$corner_option $lib_dir/fakeregfile_32x46.lib
}

# Cells kept out of repair
# SLVT stays out until a later stage decides where it is needed, and the
# platform's fractional drives are left out as they crowd routing.
set dont_use_cells {*_SL *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL* SDFL* ICGx*DC*}

# Constraints
# Every warning while the SDC is read stops the run. Most are objects that a
# constraint names and the netlist lacks, and such a constraint silently
# covers nothing.
proc read_constraints {sdc} {
    tee -variable messages [list read_sdc $sdc]
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $messages]
    if {[llength $warnings] > 0} {
        error "[llength $warnings] warnings while reading $sdc"
    }
}
