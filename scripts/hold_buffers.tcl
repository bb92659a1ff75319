# Hold buffers of the final database and what they pay for at the scan inputs, one corner and mode a session
set corner $::env(CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/scripts/load.tcl

set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/views/hdrr.spef"}]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]

foreach path [list $database $spef] {
    if {![file exists $path]} {
        error "$path not found"
    }
}
read_db $database
set ::clock_tree_built 1
if {$mode eq "func"} {
    read_constraints $::env(SDC_FUNC)
} elseif {$mode eq "shift"} {
    read_constraints $::env(SDC_SHIFT)
    # As in the shift repair, scan_en is released so that the gated
    # registers are timed, and its own paths are dropped.
    unset_case_analysis [get_ports scan_en]
    set_false_path -from [get_ports scan_en]
} else {
    error "MODE is $mode, not func or shift"
}
read_spef $spef

proc picoseconds {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc figure {name value {format %.1f}} {
    puts "$name [format $format $value]"
}

# Least, median and largest of a list
proc spread {name values} {
    if {![llength $values]} {
        error "no values for $name"
    }
    set values [lsort -real $values]
    set count [llength $values]
    set middle [expr {$count / 2}]
    if {$count % 2} {
        set median [lindex $values $middle]
    } else {
        set median [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
    }
    puts [format "%s min %.1f median %.1f max %.1f" $name [lindex $values 0] $median [lindex $values end]]
}

puts "hold buffers at $corner, $mode mode"

# Hold buffers
# repair_timing names each buffer that it inserts for hold holdN. The
# endpoints behind a buffer are found through any logic after it.
set buffers {}
foreach cell [get_cells -quiet hold*] {
    if {![regexp {^hold[0-9]+$} [get_full_name $cell]]} {
        continue
    }
    set library_cell [get_lib_cells -of_objects $cell]
    if {![$library_cell is_buffer]} {
        error "[get_full_name $cell] is a [get_name $library_cell], not a buffer"
    }
    lappend buffers $cell
}
if {![llength $buffers]} {
    error "$database has no hold buffers (cells named holdN)"
}
figure hold_buffers [llength $buffers] %d

proc endpoint_class {object} {
    set type [sta::get_object_type $object]
    if {$type eq "port"} {
        return output_port
    }
    if {$type ne "pin"} {
        error "[get_full_name $object] is a $type, not a pin or port"
    }
    if {[$object is_top_level_port]} {
        return output_port
    }
    set reference [get_property [$object instance] ref_name]
    if {[string match fake* $reference]} {
        return macro_input
    }
    set pin_name [get_property $object lib_pin_name]
    if {[string match SDFH* $reference] && $pin_name eq "SI"} {
        return scan_input
    }
    return other_$pin_name
}

# A buffer that reaches several classes is listed with all of them, and is
# also given to the class of the endpoint with the least hold slack in this
# session, the endpoint that it most likely serves.
set classes [dict create]
set served [dict create]
set endpoint_pins [dict create]
foreach cell $buffers {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set reached [dict create]
    foreach object [get_fanout -from $output -endpoints_only -flat -trace_arcs all] {
        set class [endpoint_class $object]
        if {[string match other_* $class]} {
            dict set endpoint_pins $class 1
            set class other
        }
        dict lappend reached $class $object
    }
    if {![dict size $reached]} {
        error "hold buffer [get_full_name $cell] reaches no endpoint"
    }
    dict incr classes [join [lsort [dict keys $reached]] +]
    if {[dict size $reached] == 1} {
        dict incr served [lindex [dict keys $reached] 0]
        continue
    }
    set least 1e30
    set least_class untimed
    dict for {class objects} $reached {
        foreach object $objects {
            set slack [get_property $object slack_min]
            if {[string is double -strict $slack] && $slack < $least && abs($slack) < 1e6} {
                set least $slack
                set least_class $class
            }
        }
    }
    dict incr served $least_class
}

set single 0
foreach class {scan_input macro_input output_port other} {
    set count [expr {[dict exists $classes $class] ? [dict get $classes $class] : 0}]
    figure hold_buffers_to_$class $count %d
    incr single $count
}
figure hold_buffers_to_several_classes [expr {[llength $buffers] - $single}] %d
dict for {class count} $classes {
    if {[string first + $class] >= 0} {
        puts "  $class $count"
    }
}
puts "other endpoint pins: [join [lsort [lmap class [dict keys $endpoint_pins] {string range $class 6 end}]] {, }]"
puts "each buffer given to one class, shared ones by least hold slack:"
foreach class {scan_input macro_input output_port other untimed} {
    if {[dict exists $served $class]} {
        puts "  $class [dict get $served $class]"
    }
}

# Scan inputs
# The worst hold path to every SI pin, read out at once because a later
# property query can free the path ends. The hold requirement measured from
# the launch clock pin is the library hold time, the clock skew (capture less
# launch, less the reconvergence pessimism) and the uncertainty.
set scan_pins [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SI"]
if {![llength $scan_pins]} {
    error "no SDFH scan inputs in $database"
}
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] $pin
}

set ends [find_timing_paths -path_delay min -to $scan_pins -group_path_count 1000000 -endpoint_path_count 1]
set rows [dict create]
foreach end $ends {
    set endpoint [get_full_name [$end pin]]
    if {[dict exists $rows $endpoint]} {
        error "two hold paths end at $endpoint"
    }
    if {[$end check_role] ne "hold"} {
        error "the path to $endpoint ends in a [$end check_role] check"
    }
    set launch ""
    foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port] || [dict exists $register_clock_pins [get_full_name $pin]]} {
            set launch $pin
            break
        }
    }
    if {$launch eq ""} {
        error "no launch register or port behind $endpoint"
    }
    # Each hold buffer's own delay, from its input to its output
    set buffer_delay 0.0
    set buffer_count 0
    set previous {}
    foreach point [get_property $end points] {
        set name [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {[regexp {^hold[0-9]+/} $name] && [get_property [get_property $point pin] direction] eq "output"} {
            lassign $previous previous_name previous_arrival
            if {[file dirname $previous_name] ne [file dirname $name]} {
                error "no input point before $name on the path to $endpoint"
            }
            set buffer_delay [expr {$buffer_delay + $arrival - $previous_arrival}]
            incr buffer_count
        }
        set previous [list $name $arrival]
    }
    dict set rows $endpoint [dict create \
        pin [$end pin] \
        launch $launch \
        clock [get_name [$end target_clk]] \
        slack [picoseconds [$end slack]] \
        hold [picoseconds [$end margin]] \
        arrival [picoseconds [$end data_arrival_time]] \
        required [picoseconds [$end data_required_time]] \
        capture [picoseconds [$end target_clk_delay]] \
        buffer_delay $buffer_delay \
        buffers $buffer_count]
}
if {[dict size $rows] != [llength $scan_pins]} {
    error "[llength $scan_pins] scan inputs but [dict size $rows] hold paths to them"
}

# Uncertainty and reconvergence pessimism
# The path end gives neither, so both are read from the report of the
# endpoint with the most buffer delay. The pessimism of every other endpoint
# is what remains of its required time.
set example ""
set most -1.0
dict for {endpoint row} $rows {
    if {[dict get $row buffer_delay] > $most} {
        set most [dict get $row buffer_delay]
        set example $endpoint
    }
}
# The report runs inside the redirect's own proc, so it gets its arguments
# as values.
sta::with_output_to_variable example_report [list report_checks -path_delay min \
    -to [dict get $rows $example pin] -format full_clock_expanded -digits 1]
if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty\s*$} $example_report -> uncertainty]} {
    error "no clock uncertainty in the report of $example:\n$example_report"
}
if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism\s*$} $example_report -> example_pessimism]} {
    error "no reconvergence pessimism in the report of $example:\n$example_report"
}

# Whether a clock pin hangs behind a clock gate, through buffers and inverters
proc behind_gate {pin} {
    for {set depth 0} {$depth < 100} {incr depth} {
        set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $drivers] != 1} {
            return 0
        }
        set cell [[lindex $drivers 0] instance]
        if {[string match ICG* [get_property $cell ref_name]]} {
            return 1
        }
        set library_cell [get_lib_cells -of_objects $cell]
        if {![$library_cell is_buffer] && ![$library_cell is_inverter]} {
            return 0
        }
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    error "clock pin [get_full_name $pin] passes more than 100 buffers"
}

proc collect {groups name value} {
    foreach group $groups {
        dict lappend ::values [list $group $name] $value
    }
}

# Spreads by group
# Each endpoint goes into every group that it belongs to: all, those with
# hold buffers, and those that fail hold once their buffers' own delays are
# taken out. The wires between the buffers stay in the unbuffered delay, so
# that figure is an estimate. The repair stages added buffers down to a 10 ps
# margin.
set repair_margin 10.0
set values [dict create]
set port_launched 0
set failing [dict create]
set within_margin 0
set unbuffered_slacks {}
dict for {endpoint row} $rows {
    dict with row {
        set groups all
        if {$buffers > 0} {
            lappend groups buffered
        }
        if {$slack - $buffer_delay < 0} {
            lappend groups failing
            dict incr failing $clock
        }
        if {$slack - $buffer_delay < $repair_margin} {
            incr within_margin
        }
        # required = capture + uncertainty + hold - pessimism
        set pessimism [expr {$capture + $uncertainty + $hold - $required}]
        # A hold report lists the pessimism as a cut in the required time.
        if {$endpoint eq $example && abs($pessimism + $example_pessimism) > 0.1} {
            error "pessimism at $example is [format %.2f $pessimism] ps here, [expr {-$example_pessimism}] ps in its report"
        }
        collect $groups library_hold_ps $hold
        collect $groups reconvergence_pessimism_ps $pessimism
        collect $groups buffer_delay_ps $buffer_delay
        collect $groups buffers $buffers
        collect $groups slack_ps $slack
        if {[$launch is_top_level_port]} {
            incr port_launched
            continue
        }
        set launch_arrival [get_property $launch arrival_min_rise]
        if {![string is double -strict $launch_arrival] || abs($launch_arrival) > 1e6} {
            error "no clock arrival at [get_full_name $launch]"
        }
        set skew [expr {$capture - $pessimism - $launch_arrival}]
        collect $groups clock_skew_ps $skew
        collect $groups hold_requirement_ps [expr {$hold + $skew + $uncertainty}]
        collect $groups unbuffered_delay_ps [expr {$arrival - $launch_arrival - $buffer_delay}]
        set capture_clock_pin [get_pins -of_objects [$pin instance] -filter "is_clock == 1"]
        set same_leaf [expr {[get_full_name [get_nets -of_objects $launch]] eq [get_full_name [get_nets -of_objects $capture_clock_pin]]}]
        collect $groups same_clock_leaf $same_leaf
        collect $groups one_side_gated [expr {[behind_gate $launch] != [behind_gate $capture_clock_pin]}]
        lappend unbuffered_slacks [list [expr {$slack - $buffer_delay}] $endpoint [get_full_name $launch] \
            $hold $skew [expr {$arrival - $launch_arrival - $buffer_delay}] $buffer_delay $buffers]
    }
}

set failing_count 0
dict for {clock count} $failing {
    incr failing_count $count
}
figure scan_inputs [dict size $rows] %d
figure scan_inputs_from_ports $port_launched %d
figure scan_inputs_with_hold_buffers [llength [dict get $values {buffered slack_ps}]] %d
puts "scan_inputs_failing_without_buffers $failing_count ([join [lmap {clock count} $failing {list $clock $count}] {, }])"
figure scan_inputs_within_repair_margin_without_buffers $within_margin %d
figure clock_uncertainty_ps $uncertainty
foreach {group title} {all {all scan inputs} buffered {with hold buffers} failing {failing hold without their buffers}} {
    if {![dict exists $values [list $group slack_ps]]} {
        continue
    }
    puts "$title:"
    foreach name {library_hold_ps clock_skew_ps reconvergence_pessimism_ps hold_requirement_ps unbuffered_delay_ps buffer_delay_ps buffers slack_ps} {
        if {[dict exists $values [list $group $name]]} {
            spread "  $name" [dict get $values [list $group $name]]
        }
    }
    foreach {name text} {same_clock_leaf {launch and capture on one clock leaf} one_side_gated {one of launch and capture behind a clock gate}} {
        if {[dict exists $values [list $group $name]]} {
            set flags [dict get $values [list $group $name]]
            puts "  $text: [tcl::mathop::+ {*}$flags] of [llength $flags]"
        }
    }
}

puts "least slack without buffers (ps): endpoint, launch, hold, skew, unbuffered delay, buffer delay, buffers"
foreach entry [lrange [lsort -real -index 0 $unbuffered_slacks] 0 4] {
    lassign $entry unbuffered_slack endpoint launch hold skew delay buffer_delay buffers
    puts [format "  %.1f %s %s %.1f %.1f %.1f %.1f %d" $unbuffered_slack $endpoint $launch $hold $skew $delay $buffer_delay $buffers]
}

puts ""
puts "example, the scan input with the most buffer delay:"
puts $example_report
puts "hold buffers $corner $mode: done"
