# Block SDC read as a parent reads it: hand-off netlist, SPEF and the kit's views, no database
set corner $::env(CORNER)
set sdc $::env(SDC)
set netlist $::env(NETLIST)
set spef $::env(SPEF)
set figures_path $::env(FIGURES)
set reference_path [expr {[info exists ::env(REFERENCE)] ? $::env(REFERENCE) : ""}]
foreach path [concat $sdc $netlist $spef $reference_path] {
    if {![file exists $path]} {
        error "$path not found"
    }
}
file delete $figures_path

set corners [list $corner]
source $::env(FLOW_DIR)/scripts/load.tcl
read_verilog $netlist
link_design hdrr
read_spef $spef
set ::clock_tree_built 1

# Every warning or error while the SDC is read fails the check.
tee -variable messages [list read_sdc $sdc]
set failures [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $messages]

set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay
    set_clock_groups set_case_analysis set_disable_timing}

# Commands of an SDC file, continuation lines joined
proc sdc_commands {path} {
    set file [open $path]
    set commands {}
    set command {}
    foreach line [split [read $file] \n] {
        append command $line \n
        if {[string index $line end] ne "\\" && [info complete $command]} {
            if {[string trim $command] ne "" && ![string match #* [string trim $command]]} {
                lappend commands [string trim $command]
            }
            set command {}
        }
    }
    close $file
    return $commands
}

# Exceptions as the timer holds them
# write_sdc gives each exception once, after OpenSTA has merged those with
# the same points, so both SDCs are counted the same way.
set written [file join [file dirname $figures_path] .[file tail $figures_path].sdc]
write_sdc -no_timestamp $written
set exceptions {}
foreach command [sdc_commands $written] {
    if {[lindex [split $command] 0] in $exception_commands} {
        lappend exceptions $command
    }
}
file delete $written
set exceptions [lsort $exceptions]

# In shift mode the SDC holds scan_en at 1, and OpenSTA then passes no edge
# through the clock gates, so it leaves the gated registers untimed where
# sign-off times them. As the flow's own sessions do, scan_en is released
# once the SDC is read and its own paths are dropped; the integration notes
# ask a parent to do the same.
set mode $::env(MODE)
if {$mode eq "shift"} {
    if {[lsearch -glob $exceptions "set_case_analysis 1 *scan_en*"] < 0} {
        error "$sdc is read as a shift-mode SDC but holds no case analysis on scan_en"
    }
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
} elseif {$mode ne "func"} {
    error "MODE is $mode, expected func or shift"
}

set figures [dict create \
    setup_wns_ps [format %.3f [sta::worst_slack -max]] \
    hold_wns_ps [format %.3f [sta::worst_slack -min]] \
    exceptions [llength $exceptions]]
foreach command $exception_commands {
    set count 0
    foreach exception $exceptions {
        if {[lindex [split $exception] 0] eq $command} {
            incr count
        }
    }
    dict set figures $command $count
}

set file [open $figures_path.new w]
dict for {name value} $figures {
    puts $file "$name $value"
    puts "$name $value"
}
foreach exception $exceptions {
    puts $file "exception [string map {\n { }} $exception]"
}
close $file
file rename -force $figures_path.new $figures_path

if {$reference_path eq ""} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    if {[llength $failures]} {
        puts "handoff sdc check $corner [file tail $sdc]: [llength $failures] warnings"
        exit 1
    }
    puts "handoff sdc check $corner [file tail $sdc]: read"
    exit 0
}

# Plain SDC only: written for this corner, since its port budgets count from
# that corner's reference registers
set file [open $sdc]
set first_line [lindex [split [read $file] \n] 0]
close $file
if {![regexp {^# hdrr \w+ mode at (\w+),} $first_line -> sdc_corner]} {
    lappend failures "[file tail $sdc] names no corner on its first line"
} elseif {$sdc_corner ne $corner} {
    lappend failures "[file tail $sdc] is written for $sdc_corner, not $corner"
}

# Commands and queries that any SDC reader takes. Name lists in braces are
# taken out first, since names hold brackets.
set plain_commands {set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_propagated_clock set_input_delay set_output_delay set_driving_cell set_input_transition set_load
    set_timing_derate}
set queries {get_ports get_pins get_clocks get_cells get_nets get_lib_cells list}
foreach command [sdc_commands $sdc] {
    set name [lindex [split $command] 0]
    if {$name ni $plain_commands && $name ni $exception_commands} {
        lappend failures "[file tail $sdc] uses $name"
    }
    regsub -all {\{[^{}]*\}} $command {} stripped
    foreach {match query} [regexp -all -inline {\[\s*([^\s\[\]]+)} $stripped] {
        if {$query ni $queries} {
            lappend failures "[file tail $sdc] uses $query in $name"
        }
    }
}

# Against the project's SDC on the same netlist and SPEF
set file [open $reference_path]
set reference [dict create]
set reference_exceptions {}
foreach line [split [read $file] \n] {
    if {[regexp {^exception (.*)$} $line -> text]} {
        lappend reference_exceptions $text
    } elseif {[regexp {^(\S+) (\S+)$} $line -> name value]} {
        dict set reference $name $value
    } elseif {$line ne ""} {
        error "$reference_path: unread line '$line'"
    }
}
close $file
dict for {name value} $figures {
    if {![dict exists $reference $name]} {
        error "$reference_path has no $name"
    }
    set expected [dict get $reference $name]
    if {[string match *_ps $name]} {
        if {abs($value - $expected) > 0.1} {
            lappend failures "$name $value, project SDC $expected"
        }
    } elseif {$value != $expected} {
        lappend failures "$name $value, project SDC $expected"
    }
}
set plain_exceptions [lmap exception $exceptions {string map {\n { }} $exception}]
foreach exception $reference_exceptions {
    if {$exception ni $plain_exceptions} {
        lappend failures "exception of the project SDC missing: [string range $exception 0 160]"
    }
}
foreach exception $plain_exceptions {
    if {$exception ni $reference_exceptions} {
        lappend failures "exception not in the project SDC: [string range $exception 0 160]"
    }
}

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures]} {
    puts "handoff sdc check $corner [file tail $sdc]: [llength $failures] failed"
    exit 1
}
puts "handoff sdc check $corner [file tail $sdc]: pass"
