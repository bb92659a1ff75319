# Registers behind a clock gate, by unit, on the final database
source $::env(FLOW_DIR)/scripts/load.tcl

set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/final.odb"}]
set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
foreach path [list $database $rtl_dir/hdrr.sv] {
    if {![file exists $path]} {
        error "$path not found"
    }
}
read_db $database

# Units by top-level instance
set units {
    u_rx     {receive and elastic buffer}
    u_eb     {receive and elastic buffer}
    u_luma   {luma path}
    u_chroma {chroma path}
    u_recon  {reconstruction}
    u_tx     {transmit lanes}
    u_tse    {table synthesis engine}
    u_ahb    {AHB slave and variables}
    u_vars   {AHB slave and variables}
}
set other_unit {resets and clock muxes}

# Unit outputs in the top level
# A register that drives a top-level net takes that net's name in the
# netlist (committed_set[5]_reg), so the nets that each unit instance drives
# are read from the RTL.
proc output_ports {file} {
    set names {}
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*output\s+logic\s+(?:signed\s+)?(?:\[[^\]]*\]\s*)*(\w+)} $line -> name]} {
            lappend names $name
        }
    }
    close $handle
    return $names
}

set driven_by [dict create]
set handle [open $rtl_dir/hdrr.sv]
set module ""
set instance ""
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(\w+)\s+(u_\w+)\s*\($} $line -> module instance]
            || [regexp {^\s*\)\s*(u_\w+)\s*\($} $line -> instance]} {
        if {![file exists $rtl_dir/$module.sv]} {
            error "$rtl_dir/$module.sv, the module of $instance, not found"
        }
        set outputs [output_ports $rtl_dir/$module.sv]
        continue
    }
    if {[regexp {^\s*(\w+)\s*#\s*\($} $line -> module]} {
        continue
    }
    if {$instance ne "" && [regexp {^\s*\.(\w+)\s*\(\s*(\w+)\s*\),?$} $line -> port net]} {
        if {$port in $outputs} {
            dict set driven_by $net $instance
        }
        continue
    }
    if {[regexp {^\s*\);} $line]} {
        set instance ""
    }
}
close $handle
if {![dict size $driven_by]} {
    error "no unit outputs found in $rtl_dir/hdrr.sv"
}

proc unit_of {name} {
    set instance ""
    if {![regexp {^(u_\w+)\.} $name -> instance] && [regexp {^([A-Za-z_]\w*?)(\[\d+\])*_reg$} $name -> net]
            && [dict exists $::driven_by $net]} {
        set instance [dict get $::driven_by $net]
    }
    if {[dict exists $::units $instance]} {
        return [dict get $::units $instance]
    }
    return $::other_unit
}

# Buffers and inverters of the libraries
set passes [dict create]
foreach library_cell [get_lib_cells *] {
    if {[$library_cell is_buffer] || [$library_cell is_inverter]} {
        dict set passes [get_name $library_cell] 1
    }
}

# Source of a clock net through buffers and inverters: a clock gate, a port
# or the first other cell (a clock mux or the test gate at the clk_pix pin)
proc clock_source {net} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        if {[llength $drivers] != 1} {
            error "clock net [$net getName] has [llength $drivers] drivers"
        }
        set driver [lindex $drivers 0]
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            return [list gate [string map {\\ {}} [$cell getName]]]
        }
        if {![dict exists $::passes $master]} {
            return [list cell "[string map {\\ {}} [$cell getName]] ($master) driving [$net getName]"]
        }
        set inputs {}
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
        set net [[lindex $inputs 0] getNet]
        if {[llength $inputs] != 1 || $net eq "NULL"} {
            error "[$cell getName] ($master) has no single connected input"
        }
    }
    error "clock net [$net getName] passes more than 100 buffers"
}

# Registers
set registers [all_registers -edge_triggered -cells]
if {![llength $registers]} {
    error "no registers in $database"
}
set rows [dict create]
set groups [dict create]
set sources [dict create]
foreach register $registers {
    set name [get_full_name $register]
    # The SRAM macros are registers to the timer, and stay out of the count.
    if {[[[sta::sta_to_db_inst $register] getMaster] isBlock]} {
        continue
    }
    set clock_pins [get_pins -of_objects $register -filter "is_clock == 1"]
    if {[llength $clock_pins] != 1} {
        error "$name has [llength $clock_pins] clock pins"
    }
    set net [[sta::sta_to_db_pin [lindex $clock_pins 0]] getNet]
    if {$net eq "NULL"} {
        error "the clock pin of $name is not connected"
    }
    lassign [clock_source $net] kind source
    set unit [unit_of $name]
    dict incr rows [list $unit registers]
    if {$kind eq "gate"} {
        dict incr rows [list $unit gated]
    } else {
        set group $name
        regexp {^(.*?)(\[\d+\])*_reg$} $name -> group
        dict lappend groups [list $unit $group $source] $name
        dict incr sources "$kind $source"
    }
}

# Clock gates
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
    dict incr rows [list [unit_of [get_full_name $gate]] gates]
}

# Table
puts [format "%-30s %9s %7s %7s %6s" unit registers gated share gates]
set totals {registers 0 gated 0 gates 0}
set unit_order {}
foreach unit [list {*}[dict values $units] $other_unit] {
    if {$unit ni $unit_order} {
        lappend unit_order $unit
    }
}
foreach unit $unit_order {
    set row {}
    foreach key {registers gated gates} {
        set count [expr {[dict exists $rows [list $unit $key]] ? [dict get $rows [list $unit $key]] : 0}]
        dict set row $key $count
        dict incr totals $key $count
    }
    if {![dict get $row registers]} {
        error "no registers of the $unit unit"
    }
    puts [format "%-30s %9d %7d %6.1f%% %6d" $unit [dict get $row registers] [dict get $row gated] \
        [expr {100.0 * [dict get $row gated] / [dict get $row registers]}] [dict get $row gates]]
}
puts [format "%-30s %9d %7d %6.1f%% %6d" total [dict get $totals registers] [dict get $totals gated] \
    [expr {100.0 * [dict get $totals gated] / [dict get $totals registers]}] [dict get $totals gates]]

puts ""
puts "clock sources of the ungated registers:"
dict for {source count} $sources {
    puts "  $source $count"
}

# Macro clock pins
puts ""
puts "macro clock pins:"
set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk}} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            error "the clock pin [[$iterm getMTerm] getName] of [$inst getName] is not connected"
        }
        lassign [clock_source [$iterm getNet]] kind source
        puts "  [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName] | $kind $source"
        incr macro_pins
    }
}
if {!$macro_pins} {
    error "no macro clock pins in $database"
}

puts ""
puts "ungated groups (unit, group, clock source, registers):"
foreach key [lsort -index 1 [lsort -index 0 [dict keys $groups]]] {
    lassign $key unit group source
    puts "  $unit | $group | $source | [llength [dict get $groups $key]]"
}
puts "clock gating: done"
