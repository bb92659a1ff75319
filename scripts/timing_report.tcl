# hdrr timing targets on the routed database, one corner a session
set corner $::env(CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/scripts/load.tcl

set build $::env(BUILD_DIR)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$build/views/hdrr.spef"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build/final.v"}]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : "$build/reports"}]

# Limits (ps, percent of cells)
set limits {
    clk_pix_skew_ps 80
    clk_pix_insertion_ps 350
    rx_capture_insertion_ps 150
    rx_capture_slack_spread_ps 30
    tx_window_ps 35
    slvt_share_pct 25
    crossing_bound_ps 841.75
}
# TIMING_LIMITS replaces single limits, so that the self-test can see each
# check fail. The flow never sets it.
if {[info exists ::env(TIMING_LIMITS)]} {
    dict for {name value} $::env(TIMING_LIMITS) {
        if {![dict exists $limits $name]} {
            error "TIMING_LIMITS: no limit named $name"
        }
        dict set limits $name $value
    }
}

foreach path [list $database $spef $netlist] {
    if {![file exists $path]} {
        error "$path not found"
    }
}
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_spef $spef
read_constraints $::env(SDC_FUNC)

set figures {}
proc figure {name value {format %.1f}} {
    lappend ::figures "$name [format $format $value]"
}
set failures {}
proc fail {message} {
    lappend ::failures "FAIL: $message"
}

# Late arrival at each sink as {value sink}, sorted by value. It counts from
# the clock's edge at its pin, so the delay of the SDC's driving cell on the
# clock port is included.
proc insertion {sinks clock} {
    set found {}
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            error "no $clock arrival at [get_full_name $pin]"
        }
        lappend found [list $arrival [get_full_name $pin]]
    }
    if {![llength $found]} {
        error "no sinks of $clock"
    }
    return [lsort -real -index 0 $found]
}

# clk_pix tree
# The SRAM clock pins are sinks of the tree as well, and are added in case
# the timer does not count a macro as a register.
set sinks [dict create]
foreach pin [all_registers -clock clk_pix -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set macro_sinks 0
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"] -filter "is_clock == 1"] {
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq "clk_pix"} {
            dict set sinks [get_full_name $pin] $pin
            incr macro_sinks
        }
    }
}
set latencies [insertion [dict values $sinks] clk_pix]
lassign [lindex $latencies 0] earliest
lassign [lindex $latencies end] latest latest_sink
set skew [expr {$latest - $earliest}]
figure clk_pix_sinks [llength $latencies] %d
figure clk_pix_macro_sinks $macro_sinks %d
figure clk_pix_insertion_min_ps $earliest
figure clk_pix_insertion_max_ps $latest
figure clk_pix_skew_ps $skew
if {$corner eq "SS"} {
    if {$latest > [dict get $limits clk_pix_insertion_ps]} {
        fail "clk_pix insertion at SS is [format %.1f $latest] ps at $latest_sink, above [dict get $limits clk_pix_insertion_ps] ps"
    }
    if {$skew > [dict get $limits clk_pix_skew_ps]} {
        fail "clk_pix skew at SS is [format %.1f $skew] ps, above [dict get $limits clk_pix_skew_ps] ps"
    }
}

# Input lane capture
set rx_ports [get_ports rx_*]
set capture_cells [dict create]
foreach pin [get_fanout -from $rx_ports -endpoints_only -flat] {
    dict set capture_cells [get_full_name [$pin instance]] 1
}
set capture_pins {}
foreach pin [all_registers -clock clk_rx -clock_pins] {
    if {[dict exists $capture_cells [get_full_name [$pin instance]]]} {
        lappend capture_pins $pin
    }
}
if {[llength $capture_pins] != [llength $rx_ports]} {
    error "[llength $rx_ports] rx ports reach [llength $capture_pins] capture registers on clk_rx"
}
set latencies [insertion $capture_pins clk_rx]
lassign [lindex $latencies 0] earliest
lassign [lindex $latencies end] latest latest_sink
figure rx_capture_registers [llength $capture_pins] %d
figure rx_capture_insertion_min_ps $earliest
figure rx_capture_insertion_max_ps $latest
figure rx_capture_clock_spread_ps [expr {$latest - $earliest}]
if {$latest > [dict get $limits rx_capture_insertion_ps]} {
    fail "rx capture insertion at $corner is [format %.1f $latest] ps at $latest_sink, above [dict get $limits rx_capture_insertion_ps] ps"
}

foreach {check property} {setup slack_max hold slack_min} {
    set slacks {}
    foreach port $rx_ports {
        set slack [get_property $port $property]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            error "no $check check from [get_full_name $port]"
        }
        lappend slacks $slack
    }
    set slacks [lsort -real $slacks]
    set spread [expr {[lindex $slacks end] - [lindex $slacks 0]}]
    figure rx_${check}_slack_min_ps [lindex $slacks 0]
    figure rx_${check}_slack_max_ps [lindex $slacks end]
    figure rx_${check}_slack_spread_ps $spread
    if {$spread > [dict get $limits rx_capture_slack_spread_ps]} {
        fail "rx $check slack spread at $corner is [format %.1f $spread] ps, above [dict get $limits rx_capture_slack_spread_ps] ps"
    }
}

# Transmit lanes at the pins
# Each offset compares data and clock on the same side, late with late and
# early with early, so the shared part of the tree and its derate cancel.
# The output delays in the SDC are the lane window, and the slack against the
# limit is the timer's slack moved by any difference between the two, which
# is none at the real limit.
foreach lane {0 1 2} {
    set clock_pin [sta::get_port_pin [get_ports clk_tx$lane]]
    set clock_late [get_property $clock_pin arrival_max_rise]
    set clock_early [get_property $clock_pin arrival_min_rise]
    set offsets {}
    set worst [dict create max {1e30 {}} min {1e30 {}}]
    foreach port [get_ports tx${lane}_*] {
        set pin [sta::get_port_pin $port]
        set name [get_full_name $port]
        lappend offsets [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall]) - $clock_late}]
        lappend offsets [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall]) - $clock_early}]
        foreach side {max min} {
            set ends [find_timing_paths -to $port -path_delay $side]
            if {[llength $ends] != 1} {
                error "$name has no output check ($side)"
            }
            set end [lindex $ends 0]
            set slack [expr {[sta::time_sta_ui [$end slack]] + [sta::time_sta_ui [$end margin]] + [dict get $limits tx_window_ps]}]
            if {$slack < [lindex [dict get $worst $side] 0]} {
                dict set worst $side [list $slack $name]
            }
        }
    }
    set offsets [lsort -real $offsets]
    figure tx${lane}_offset_min_ps [lindex $offsets 0]
    figure tx${lane}_offset_max_ps [lindex $offsets end]
    figure tx${lane}_offset_spread_ps [expr {[lindex $offsets end] - [lindex $offsets 0]}]
    foreach {check side} {setup max hold min} {
        lassign [dict get $worst $side] slack name
        figure tx${lane}_${check}_slack_ps $slack
        if {$slack < 0} {
            fail "tx$lane $check slack at $corner is [format %.1f $slack] ps at $name, against a [dict get $limits tx_window_ps] ps window on clk_tx$lane"
        }
    }
}

# SLVT share
# Counted over the instances of the final netlist: standard cells, tie cells
# and macros, since taps, fill and decap are left out of it.
set masters [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        dict set masters [$master getName] 1
    }
}
set database_cells 0
foreach inst [$block getInsts] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
        incr database_cells
    }
}
set cells 0
set slvt_cells 0
set file [open $netlist]
while {[gets $file line] >= 0} {
    if {![regexp {^\s+([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s+\(} $line -> master] || $master in {module input output inout wire}} {
        continue
    }
    if {![dict exists $masters $master]} {
        error "$netlist instantiates $master, which is no cell of the database's libraries"
    }
    incr cells
    if {[string match *_SL $master]} {
        incr slvt_cells
    }
}
close $file
if {$cells != $database_cells} {
    error "$netlist has $cells cells, the database $database_cells without taps, fill and decap"
}
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
figure cells $cells %d
figure slvt_cells $slvt_cells %d
figure slvt_share_pct $slvt_share %.2f
if {$slvt_share > [dict get $limits slvt_share_pct]} {
    fail "SLVT share is [format %.2f $slvt_share]% ($slvt_cells of $cells cells), above [dict get $limits slvt_share_pct]%"
}

# Bounded crossings
# Up to 16 paths an endpoint, so that an endpoint reached from several
# launch registers lists each. The path ends are read out at once, because a
# later property query can free them. The startpoint is the first register
# clock pin or port behind the endpoint.
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}
set crossings [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 16 \
        -unique_paths_to_endpoint -path_group [list {path delay}]] {
    if {![$end is_path_delay]} {
        continue
    }
    set start ""
    foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port] || [dict exists $register_clock_pins [get_full_name $pin]]} {
            set start $pin
            break
        }
    }
    if {$start eq ""} {
        error "no startpoint behind [get_full_name [$end pin]]"
    }
    set target [$end target_clk]
    # With -ignore_clock_latency the required time is the bound less the
    # endpoint's setup or recovery time, so adding that back gives the bound.
    set key [list [get_full_name $start] [get_full_name [$end pin]]]
    set row [list $start [expr {$target eq "NULL" ? "-" : [get_name $target]}] \
        [sta::time_sta_ui [expr {[$end data_required_time] + [$end margin]}]] \
        [sta::time_sta_ui [$end data_arrival_time]] [sta::time_sta_ui [$end slack]]]
    if {![dict exists $crossings $key] || [lindex $row 4] < [lindex [dict get $crossings $key] 4]} {
        dict set crossings $key $row
    }
}

set bound [dict get $limits crossing_bound_ps]
set rows {}
set kinds [dict create]
set other_bounds {}
set negative {}
dict for {key row} $crossings {
    lassign $key start endpoint
    lassign $row start_pin to requirement arrival slack
    if {[$start_pin is_top_level_port]} {
        set from $start
    } else {
        set from [lsort -unique [lmap clock [get_property $start_pin clocks] {get_name $clock}]]
    }
    if {![llength $from]} {
        error "$start launches a bounded path but has no clock"
    }
    dict incr kinds "$from $to"
    lappend rows [list $from $to $start $endpoint $requirement $arrival $slack]
    if {abs($requirement - $bound) > 0.01} {
        lappend other_bounds "$start to $endpoint ([format %.2f $requirement] ps)"
    }
    if {$slack < 0} {
        lappend negative [list $slack "$start to $endpoint"]
    }
}
figure crossing_paths [llength $rows] %d
if {[llength $rows]} {
    figure crossing_slack_min_ps [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 6}]]
}
foreach kind {{clk_rx clk_pix} {clk_pix clk_rx} {hclk clk_pix} {clk_pix hclk}} {
    set count 0
    dict for {key paths} $kinds {
        if {[lindex $key 0] eq [lindex $kind 0] && [lindex $key 1] eq [lindex $kind 1]} {
            incr count $paths
        }
    }
    figure crossing_paths_[join $kind _to_] $count %d
    if {!$count} {
        fail "no bounded crossing path from [lindex $kind 0] to [lindex $kind 1] at $corner"
    }
}
set count 0
dict for {key paths} $kinds {
    if {[lindex $key 0] in {rst_pix_n rst_rx_n}} {
        incr count $paths
    }
}
figure crossing_paths_from_reset_pins $count %d
if {!$count} {
    fail "no bounded path from rst_pix_n or rst_rx_n at $corner"
}
if {[llength $other_bounds]} {
    fail "[llength $other_bounds] crossing paths at $corner are timed against other than $bound ps, such as [lindex $other_bounds 0]"
}
if {[llength $negative]} {
    lassign [lindex [lsort -real -index 0 $negative] 0] slack path
    fail "[llength $negative] crossing paths at $corner have negative slack, worst [format %.1f $slack] ps from $path"
}

# Report
file mkdir $report_dir
set report [open $report_dir/timing_$corner.rpt w]
puts $report "corner $corner"
dict for {name value} $limits {
    puts $report "limit_$name $value"
}
foreach line $figures {
    puts $report $line
}
puts $report ""
puts $report "# from to startpoint endpoint requirement_ps arrival_ps slack_ps"
foreach row [lsort -index 0 [lsort -index 1 [lsort -dictionary -index 3 $rows]]] {
    lassign $row from to start endpoint requirement arrival slack
    puts $report [format "crossing %s %s %s %s %.2f %.1f %.1f" [join $from ,] $to $start $endpoint $requirement $arrival $slack]
}
puts $report ""
foreach line $failures {
    puts $report $line
}
close $report

foreach line $figures {
    puts $line
}
foreach line $failures {
    puts $line
}
if {[llength $failures]} {
    puts "timing report $corner: [llength $failures] failed, see $report_dir/timing_$corner.rpt"
    exit 1
}
puts "timing report $corner: pass"
