# Plain block SDC of one mode at one corner for the parent's timing
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc [dict get [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/views/hdrr.spef"}]
set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "$build/handoff"}]
foreach path [list $database $spef $sdc] {
    if {![file exists $path]} {
        error "$path not found"
    }
}

# One corner a session, parasitics before the SDC as in sign-off. The
# project's SDC takes as the reference of each port budget the register
# nearest the mean clock arrival in the session that reads it, so the
# register differs by corner, and each corner gets a plain SDC of its own.
set corners [list $corner]
source $::env(FLOW_DIR)/scripts/load.tcl
read_db $database
read_spef $spef
set ::clock_tree_built 1

# Lines of a file, read once
proc file_lines {path} {
    global file_cache
    if {![info exists file_cache($path)]} {
        set file [open $path]
        set file_cache($path) [split [read $file] \n]
        close $file
    }
    return $file_cache($path)
}

# Units
# The plain SDC states its units, which must be those that the project's SDC
# is written in and the session reads.
if {![string match "*(ps, fF)" [lindex [file_lines $sdc] 0]]} {
    error "$sdc does not give its units as (ps, fF) on its first line"
}
if {[sta::unit_scale_abbreviation time] ne "p" || [sta::unit_scale_abbreviation capacitance] ne "f"} {
    error "session units are not ps and fF"
}

# Exceptions as made
# Each exception command is recorded with its resolved objects and the place
# in the SDC that made it, while the SDC is read as usual. The recorder hands
# over by tailcall, because OpenSTA reads the calling frame's command as a
# list to name the SDC line in its warnings.
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay
    set_clock_groups set_case_analysis set_disable_timing}
set exceptions {}
foreach command $exception_commands {
    rename $command ::handoff_$command
    proc $command args [string map [list COMMAND $command] {
        set frames {}
        for {set level 1} {$level < [info frame]} {incr level} {
            lappend frames [info frame -$level]
        }
        lappend ::exceptions [list COMMAND $args $frames]
        tailcall ::handoff_COMMAND {*}$args
    }]
}
read_constraints $sdc
foreach command $exception_commands {
    rename $command {}
    rename ::handoff_$command $command
}
if {![llength $exceptions]} {
    error "$sdc made no exception"
}

# File and line of the command that a frame list leads to. A command in a
# sourced file has both. One at the top level of the SDC that read_sdc takes
# is evaluated a top-level command at a time, so its line counts from the
# start of that command, which is found in the file by its text.
proc command_place {frames top_file} {
    set inner [lindex $frames 0]
    if {[dict get $inner type] eq "source"} {
        return [list [dict get $inner file] [dict get $inner line]]
    }
    set outer $inner
    foreach frame $frames {
        if {[dict get $frame type] ne "eval" || ![dict exists $frame cmd]} {
            break
        }
        set outer $frame
    }
    if {[dict get $inner type] ne "eval" || [dict get $outer line] != 1} {
        error "no file line for [dict get $inner cmd]"
    }
    set text [join [file_lines $top_file] \n]
    set chunk [string trimright [dict get $outer cmd] \n]
    set start [string first $chunk $text]
    if {$start < 0 || [string first $chunk $text [expr {$start + 1}]] >= 0} {
        error "[lindex [split $chunk \n] 0] is not found exactly once in $top_file"
    }
    set first_line [regexp -all \n [string range $text 0 $start]]
    return [list $top_file [expr {$first_line + [dict get $inner line]}]]
}

# Comment lines right above a command, or else right after it
proc reason {path line} {
    set lines [file_lines $path]
    set found {}
    for {set index [expr {$line - 2}]} {$index >= 0} {incr index -1} {
        set text [string trim [lindex $lines $index]]
        if {![string match #* $text]} {
            break
        }
        set found [linsert $found 0 $text]
    }
    if {![llength $found]} {
        set index [expr {$line - 1}]
        set command [lindex $lines $index]
        while {![info complete "$command\n"] || [string index $command end] eq "\\"} {
            append command \n [lindex $lines [incr index]]
        }
        while {[string match #* [set text [string trim [lindex $lines [incr index]]]]]} {
            lappend found $text
        }
    }
    if {![llength $found]} {
        error "no reason above or after line $line of $path"
    }
    return $found
}

# One argument in plain form: a flag or value as it is, an object list as
# queries by full name, one name a line when there are several
proc plain_argument {argument} {
    if {![regexp {^_[0-9a-f]+_p_} [lindex $argument 0]]} {
        if {![regexp {^[-+.\w]+$} $argument]} {
            error "argument '$argument' is neither a value nor resolved objects"
        }
        return $argument
    }
    set queries {Pin get_pins Port get_ports Clock get_clocks Instance get_cells Net get_nets}
    set names [dict create]
    foreach object $argument {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type] || ![dict exists $queries $type]} {
            error "argument object $object has no plain query"
        }
        set name [expr {$type eq "Clock" ? [get_name $object] : [get_full_name $object]}]
        dict lappend names [dict get $queries $type] $name
    }
    set parts {}
    dict for {query list} $names {
        if {[llength $list] == 1} {
            lappend parts "\[$query {[lindex $list 0]}\]"
        } else {
            lappend parts "\[$query {\n        [join $list "\n        "]\n    }\]"
        }
    }
    if {[llength $parts] == 1} {
        return [lindex $parts 0]
    }
    return "\[list [join $parts { }]\]"
}

# A command in plain form. Each object argument goes on a line of its own
# with its option.
proc plain_command {command arguments} {
    set lines [list $command]
    foreach argument $arguments {
        set plain [plain_argument $argument]
        set last [lindex $lines end]
        if {$plain eq $argument} {
            lset lines end "$last $plain"
        } elseif {[regexp {^(.*) (-[a-z_]+)$} $last -> rest option]} {
            lset lines end $rest
            lappend lines "$option $plain"
        } elseif {[string first \n $plain] < 0} {
            lset lines end "$last $plain"
        } else {
            lappend lines $plain
        }
    }
    return [join $lines " \\\n    "]
}

set exception_text {}
foreach record $exceptions {
    lassign $record command arguments frames
    lassign [command_place $frames [file normalize $sdc]] path line
    append exception_text \n
    foreach comment [reason $path $line] {
        append exception_text $comment \n
    }
    append exception_text "# ([file tail $path], line $line)\n"
    append exception_text [plain_command $command $arguments] \n
}

# Everything else as OpenSTA writes it
# write_sdc gives clocks, port delays with their reference registers, drive,
# load and derates by resolved object. Its exceptions are left out and made
# again above with their reasons. A command that is no plain SDC stops the
# run.
set written [file join $handoff_dir .hdrr_${mode}_${corner}_written.sdc]
file mkdir $handoff_dir
write_sdc -no_timestamp $written
set file [open $written]
set text [read $file]
close $file
file delete $written

set plain_commands {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
    set_propagated_clock set_input_delay set_output_delay set_driving_cell set_input_transition
    set_load set_timing_derate}
set kept {}
set command {}
foreach line [split $text \n] {
    append command $line
    if {[string index $line end] eq "\\"} {
        append command \n
        continue
    }
    set name [lindex [split [string trim $command]] 0]
    if {$name eq "" || [string match #* $name] || $name eq "current_design" || $name in $exception_commands} {
        set command {}
        continue
    }
    if {$name ni $plain_commands} {
        error "write_sdc gave $name, which the plain SDC does not take"
    } elseif {[regexp {^set_timing_derate -(early|late) (\S+)$} $command -> side value]} {
        lappend kept "set_timing_derate -cell_delay -$side $value" "set_timing_derate -net_delay -$side $value"
    } else {
        lappend kept $command
    }
    set command {}
}

# Plain SDC
set output [file join $handoff_dir hdrr_${mode}_$corner.sdc]
set file [open $output.new w]
puts $file "# hdrr $mode mode at $corner, block constraints with resolved objects (ps, fF)"
puts $file "# Generated by flow/scripts/handoff_sdc.tcl from the final database, its SPEF and [file tail $sdc]; do not edit."
puts $file "# This file is for timing at $corner only, because the port budgets count from the"
puts $file "# register nearest the mean clock arrival at $corner, which differs by corner."
puts $file ""
puts $file "set_units -time ps -capacitance fF"
puts $file ""
puts $file "# Clocks, ports, drive, load and derates"
puts $file "# Port delays count from the clock pin named by -reference_pin."
puts $file [join $kept \n]
puts $file ""
puts -nonewline $file "# Exceptions, each with its reason"
puts -nonewline $file $exception_text
close $file
file rename -force $output.new $output

puts "handoff sdc $mode $corner: [llength $exceptions] exceptions with reasons, $output"
