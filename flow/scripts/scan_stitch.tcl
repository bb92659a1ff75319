# Scan chains by location
# Eight chains: six on clk_pix, one on clk_rx and one on hclk. A flop's domain
# is found by walking its clock net back through buffers, inverters and clock
# gates. A clock mux reaches clk_pix (its test input) and the functional
# clock, and the flop belongs to the functional one.
set clock_ports {clk_pix clk_rx hclk}
set chain_plan {clk_pix clk_pix clk_pix clk_pix clk_pix clk_pix clk_rx hclk}
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_sources {net depth} {
    if {$depth > 64} {
        error "clock trace of [$net getName] is too deep"
    }
    set sources {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend sources [$bterm getName]
        }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return $sources
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        set inputs [list [$inst findITerm CLK]]
    } else {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs $iterm
            }
        }
    }
    foreach iterm $inputs {
        lappend sources {*}[clock_sources [$iterm getNet] [expr {$depth + 1}]]
    }
    return [lsort -unique $sources]
}

proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName] has no clock"
    }
    set key [$net getName]
    if {![dict exists $::domain_of_net $key]} {
        set reached {}
        foreach source [clock_sources $net 0] {
            if {$source in $::clock_ports} {
                lappend reached $source
            }
        }
        set functional [lsearch -all -inline -not $reached clk_pix]
        if {[llength $functional] == 1} {
            set domain [lindex $functional 0]
        } elseif {[llength $functional] == 0 && "clk_pix" in $reached} {
            set domain clk_pix
        } else {
            error "[$inst getName] has clock sources {$reached}"
        }
        dict set ::domain_of_net $key $domain
    }
    return [dict get $::domain_of_net $key]
}

# Collect scan flops by domain
set domain_of_net [dict create]
set flops [dict create]
foreach domain $clock_ports {
    dict set flops $domain {}
}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend flops [clock_domain $inst] [list $inst $x $y]
}

# Order within a group
# The group is split at its median x. The chain runs north through the west
# half and back south through the east half, in bands 4.32 um tall whose
# direction alternates, so both ends lie near the scan pins on the south edge.
set band 4.32

proc serpentine {entries northward} {
    set bands [dict create]
    foreach entry $entries {
        dict lappend bands [expr {int(floor([lindex $entry 2] / $::band))}] $entry
    }
    set keys [lsort -integer [dict keys $bands]]
    if {!$northward} {
        set keys [lreverse $keys]
    }
    set ordered {}
    set eastward 1
    foreach key $keys {
        set row [lsort -real -index 1 [dict get $bands $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend ordered {*}$row
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

proc chain_order {entries} {
    set by_x [lsort -real -index 1 $entries]
    set half [expr {[llength $by_x] / 2}]
    set west [lrange $by_x 0 [expr {$half - 1}]]
    set east [lrange $by_x $half end]
    return [concat [serpentine $west 1] [serpentine $east 0]]
}

# A synchronizer's first stage must never end a chain, because its output
# would then reach a port. Such a flop is moved off the end.
proc move_meta_off_end {ordered} {
    set last [lindex $ordered end]
    if {![string match *meta* [[lindex $last 0] getName]]} {
        return $ordered
    }
    for {set i [expr {[llength $ordered] - 2}]} {$i >= 0} {incr i -1} {
        if {![string match *meta* [[lindex [lindex $ordered $i] 0] getName]]} {
            set keep [lindex $ordered $i]
            set ordered [lreplace $ordered $i $i]
            lappend ordered $keep
            return $ordered
        }
    }
    error "chain holds synchronizer first stages only"
}

# Split clk_pix into strips of equal count, west to east
set chains {}
set pixel [lsort -real -index 1 [dict get $flops clk_pix]]
set pixel_chains [llength [lsearch -all $chain_plan clk_pix]]
set total [llength $pixel]
for {set k 0} {$k < $pixel_chains} {incr k} {
    set first [expr {$k * $total / $pixel_chains}]
    set last [expr {($k + 1) * $total / $pixel_chains - 1}]
    lappend chains [list clk_pix [lrange $pixel $first $last]]
}
foreach domain {clk_rx hclk} {
    lappend chains [list $domain [dict get $flops $domain]]
}

# Stitch
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name not found"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

set listing [open $build/scan_chains.txt w]
puts $listing "# chain domain length scan_in scan_out; flops in shift order"
puts $listing "# SDFHx1 has only QN, so every stage inverts the shifted data."
set k 0
foreach chain $chains {
    lassign $chain domain entries
    if {[llength $entries] == 0} {
        error "chain $k ($domain) has no flops"
    }
    set ordered [move_meta_off_end [chain_order $entries]]

    set previous [port_net "scan_in\[$k\]"]
    foreach entry $ordered {
        set inst [lindex $entry 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # scan_out is tied low in the RTL. The port leaves the tie's net and
    # joins the last QN. A tie left without loads is removed. One that still
    # drives other pins is renamed, because a net named after the port would
    # be written out as a second driver of the port.
    set out [$block findBTerm "scan_out\[$k\]"]
    set tie_net [$out getNet]
    if {$tie_net ne "NULL"} {
        $out disconnect
        if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        } elseif {[$tie_net getName] eq "scan_out\[$k\]"} {
            $tie_net rename "scan_out_tie_$k"
        }
    }
    $out connect $previous

    puts $listing "chain $k $domain [llength $ordered] scan_in\[$k\] scan_out\[$k\]"
    foreach entry $ordered {
        puts $listing "  [[lindex $entry 0] getName]"
    }
    incr k
}
close $listing
puts "scan chains: $k stitched"

# Cells that the stitch left without a load
# Until the stitch each SI is tied to its flop's own QN (scan_swap.tcl), and
# timing-driven placement buffers some of those QN nets, so an SI can sit
# behind a buffer. The stitch moves every SI to its predecessor, and such a
# buffer is then left driving nothing (43 of them, place5410 to place5452,
# in runs 10 and 11). A buffer or inverter whose output net lost its last
# load here is removed with that net, and so on back towards the QN.
proc stitch_orphans {} {
    set orphans {}
    foreach inst [$::block getInsts] {
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL"} {
            continue
        }
        set net [$output getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            lappend orphans $inst
        }
    }
    return $orphans
}
set removed 0
set orphans [stitch_orphans]
while {[llength $orphans] > 0} {
    foreach inst $orphans {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
    set orphans [stitch_orphans]
}
puts "scan chains: $removed buffers left without a load by the stitch removed"
