# Crossings and asynchronous resets in functional mode
#
# clk_pix, clk_rx and hclk are asynchronous, but no clock group and no full
# false path is declared between them. Either one outranks set_max_delay on
# the same path, so the bound would be dropped without a warning (PDVerse STA
# Mentor Guide, "What is the difference between set_false_path/set_max_delay
# and the more surgical set_disable_timing, and how does exception precedence
# resolve conflicts between them?", Technical Explanation; same guide, "What
# is timing-exception precedence, and why can a broad false path silently
# swallow an intended multicycle exception?", Technical Explanation). Each
# crossing is instead bounded from its launching registers to its first
# synchronizer stage or holding register, and a false path removes only its
# hold check, which leaves the maximum bound in force. Objects are found by
# query, and a query that finds nothing stops the read.

set crossing_bound 841.75

proc clock_names {pin property} {
    set names {}
    foreach clock [get_property $pin $property] {
        lappend names [get_name $clock]
    }
    return $names
}

# Capture pins: register data and reset pins, and macro inputs. A pin's
# capture clock is that of its setup or recovery arc, which keeps the two
# ports of the register file apart. Each pin is sorted as a first synchronizer
# stage (a flop named *meta*), a reset pin or a data pin. The clocks of the
# data arriving at each pin are read here once, before the exceptions below
# make the timer search again.
set capture_pins {}
set macro_cells [get_cells -quiet -filter "ref_name =~ fake*"]
set macro_inputs [get_pins -quiet -of_objects $macro_cells -filter "direction == input"]
foreach pin [concat [all_registers -data_pins] [all_registers -async_pins] $macro_inputs] {
    set clocks {}
    set kind data
    foreach edge [get_timing_edges -to $pin] {
        if {[$edge role] in {setup recovery}} {
            lappend clocks {*}[clock_names [$edge from_pin] clocks]
        }
        if {[$edge role] eq "recovery"} {
            set kind reset
        }
    }
    if {[string match *meta* [get_full_name [$pin instance]]]} {
        set kind first
    }
    if {[llength $clocks]} {
        lappend capture_pins [list $pin $kind [lsort -unique $clocks] [clock_names $pin clock_domains]]
    }
}

# Capture pins of one kind in one clock that data of another clock reaches
proc crossing_pins {kind from_clock to_clock} {
    global capture_pins
    set found {}
    foreach entry $capture_pins {
        lassign $entry pin pin_kind clocks sources
        if {$pin_kind eq $kind && $to_clock in $clocks && $from_clock in $sources} {
            lappend found $pin
        }
    }
    return $found
}

# Capture pins of one clock that an input port reaches
proc port_crossing_pins {port to_clock} {
    global capture_pins
    set reached [dict create]
    foreach pin [get_fanout -from [get_ports $port] -endpoints_only -flat] {
        dict set reached [get_full_name $pin] 1
    }
    set found {}
    foreach entry $capture_pins {
        lassign $entry pin pin_kind clocks sources
        if {$to_clock in $clocks && [dict exists $reached [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    return $found
}

# Clock pins of the registers of one clock in the fan-in of the given pins
proc launch_registers {clock pins} {
    set found {}
    foreach start [get_fanin -to $pins -startpoints_only -flat] {
        if {![$start is_top_level_port] && $clock in [clock_names $start clocks]} {
            lappend found $start
        }
    }
    return $found
}

proc require {objects what} {
    if {![llength $objects]} {
        error "hdrr_crossings: no $what found"
    }
    return $objects
}

# Gray pointers, elastic buffer
set gray_write [require [crossing_pins first clk_rx clk_pix] "write pointer synchronizer in clk_pix"]
set gray_write_launch [require [launch_registers clk_rx $gray_write] "write pointer register in clk_rx"]
# Write pointer into the read side. One clk_pix period keeps the skew between
# its bits below one sample, so the read side sees the old or the new pointer.
set_max_delay $crossing_bound -ignore_clock_latency -from $gray_write_launch -to $gray_write
# Write pointer: no hold relation between asynchronous clocks.
set_false_path -hold -from $gray_write_launch -to $gray_write

set gray_read [require [crossing_pins first clk_pix clk_rx] "read pointer synchronizer in clk_rx"]
set gray_read_launch [require [launch_registers clk_pix $gray_read] "read pointer register in clk_pix"]
# Read pointer into the write side, bounded as the write pointer. The move
# after an overrun changes several bits at once, and the write side can take
# a mix of old and new bits for one cycle and drop a word. The read side then
# steps one entry for each of the next seven writes it sees, so every word
# dropped that way lies behind the entry from which it fills again.
set_max_delay $crossing_bound -ignore_clock_latency -from $gray_read_launch -to $gray_read
# Read pointer: no hold relation between asynchronous clocks.
set_false_path -hold -from $gray_read_launch -to $gray_read

# Commit handshake and status flags
set to_pixel [require [crossing_pins first hclk clk_pix] "commit request synchronizer in clk_pix"]
set to_pixel_launch [require [launch_registers hclk $to_pixel] "commit request register in hclk"]
# Commit request into clk_pix. Its bound is part of the eight-cycle acceptance
# window, which must cover one hclk period, the synchronizer and this delay.
set_max_delay $crossing_bound -ignore_clock_latency -from $to_pixel_launch -to $to_pixel
# Commit request: no hold relation between asynchronous clocks.
set_false_path -hold -from $to_pixel_launch -to $to_pixel

set to_bus [require [crossing_pins first clk_pix hclk] "acknowledge and status synchronizers in hclk"]
set to_bus_launch [require [launch_registers clk_pix $to_bus] "acknowledge and status registers in clk_pix"]
# Acknowledge, done toggle and status flags into hclk. hclk alone would allow
# 2.5 ns, but one clk_pix period keeps a single bound for every crossing.
set_max_delay $crossing_bound -ignore_clock_latency -from $to_bus_launch -to $to_bus
# Acknowledge and status: no hold relation between asynchronous clocks.
set_false_path -hold -from $to_bus_launch -to $to_bus

# Held data, qualified by a synchronized control
set held_set [require [crossing_pins data hclk clk_pix] "holding registers in clk_pix"]
set held_set_launch [require [launch_registers hclk $held_set] "shadow registers in hclk"]
# Shadow set and commit number into the holding set. Both are held while the
# request is high and loaded only after the synchronized request has risen,
# so they get the request's own bound.
set_max_delay $crossing_bound -ignore_clock_latency -from $held_set_launch -to $held_set
# Shadow set: no hold relation between asynchronous clocks.
set_false_path -hold -from $held_set_launch -to $held_set

set done_number [require [crossing_pins data clk_pix hclk] "done_seq capture in hclk"]
set done_number_launch [require [launch_registers clk_pix $done_number] "done_seq register in clk_pix"]
# done_seq into hclk. It changes a cycle before done_toggle and is loaded only
# when the synchronized toggle has changed.
set_max_delay $crossing_bound -ignore_clock_latency -from $done_number_launch -to $done_number
# done_seq: no hold relation between asynchronous clocks.
set_false_path -hold -from $done_number_launch -to $done_number

# Unsynchronized crossings would stay timed against the nearest edges and
# fail there, but stopping here names them at once.
foreach pair {{clk_rx hclk} {hclk clk_rx} {clk_rx clk_pix} {clk_pix clk_rx}} {
    set stray [concat [crossing_pins data {*}$pair] [crossing_pins reset {*}$pair]]
    if {[llength $stray]} {
        error "hdrr_crossings: [lindex $pair 0] reaches [lindex $pair 1] outside a synchronizer at [get_full_name [lindex $stray 0]] and [expr {[llength $stray] - 1}] more pins"
    }
}

# Elastic buffer words need no exception. The register file's Liberty view has
# no arc from its write port to its read port, so no timing path crosses
# inside it, and an entry is read only after its write pointer has passed the
# synchronizer above.

# Pin resets
foreach port {rst_pix_n rst_rx_n} {
    require [get_fanout -from [get_ports $port] -endpoints_only -flat] "register behind $port"
}
# rst_pix_n and rst_rx_n have no clock. They clear the reset synchronizers of
# every domain asynchronously, and one clk_pix period keeps the release at
# the synchronizers of all domains within a cycle of the pin.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_pix_n rst_rx_n}]
# Pin resets: no clock, so no hold relation.
set_false_path -hold -from [get_ports {rst_pix_n rst_rx_n}]

# Copy of hresetn in clk_pix, cleared from its hclk register
set bus_reset_sync [require [crossing_pins reset hclk clk_pix] "clk_pix reset synchronizer behind hresetn"]
set bus_reset_launch [require [launch_registers hclk $bus_reset_sync] "hresetn register in hclk"]
# The hresetn copy leaves its hclk register for the clk_pix reset
# synchronizer, bounded like the other crossings.
set_max_delay $crossing_bound -ignore_clock_latency -from $bus_reset_launch -to $bus_reset_sync
# hresetn copy: no hold relation between asynchronous clocks.
set_false_path -hold -from $bus_reset_launch -to $bus_reset_sync
