# Release 1.3 ECO: the slip status, the follow after an overrun and the owned
# acknowledge on release 1.2's final database
#
# STEP edit takes the fill out, adds the new registers and the mapped cells of
# eco/slip_cells.v (slip_cells.v in the ECO folder), hangs each register on an
# existing leaf of its clock, splices it into a scan chain at the edge of that
# leaf's run, legalizes the new cells with every other cell locked, and routes
# the changed nets globally. STEP hold_func and hold_shift hold-buffer the new
# paths on global-route parasitics, one mode a session, since the shift SDC
# cannot be read over the functional one. Each step writes its own database.
# The detailed route is flow/scripts/eco_route.tcl.
set step $::env(STEP)
switch $step {
    edit {
        set corners SS
        set output eco_1_edit
    }
    hold_func {
        set corners {SS FF}
        set mode func
        set input eco_1_edit
        set output eco_2_hold
    }
    hold_shift {
        set corners {SS FF}
        set mode shift
        set input eco_2_hold
        set output eco_3_hold
    }
    default {
        error "STEP is $step, expected edit, hold_func or hold_shift"
    }
}
source $::env(FLOW_DIR)/scripts/load.tcl

set build $::env(BUILD_DIR)
set log [open $build/$output.changes w]
proc note {text} {
    puts $text
    puts $::log $text
    flush $::log
}

if {$step eq "edit"} {
    read_db $::env(START_DB)
} else {
    read_db $build/$input.odb
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set prefix slip_eco

# The database escapes the brackets of a bus bit in a flattened name
proc db_name {name} {
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

# New registers: name, clock, the register whose nearest leaf it takes, the module
# port of slip_cells that drives its D pin, and the port that its QN feeds.
# The names are those of the patched RTL's synthesis.
set registers {
    {u_eb.following_reg          clk_pix u_eb.reading_reg     following_d   following_qn}
    {u_eb.restart_reg            clk_pix u_eb.reading_reg     restart_d     restart_qn}
    {u_eb.follow_stepped_reg     clk_pix u_eb.reading_reg     stepped_d     stepped_qn}
    {u_eb.follow_count[0]_reg    clk_pix u_eb.reading_reg     follow_0_d    follow_0_qn}
    {u_eb.follow_count[1]_reg    clk_pix u_eb.reading_reg     follow_1_d    follow_1_qn}
    {u_eb.follow_count[2]_reg    clk_pix u_eb.reading_reg     follow_2_d    follow_2_qn}
    {eb_slip_reg                 clk_pix u_eb.reading_reg     slip_event    slip_qn_pix}
    {u_eb.armed_reg              clk_pix u_eb.reading_reg     armed_d       armed_qn}
    {slip_toggle_reg             clk_pix u_eb.reading_reg     slip_toggle_d slip_toggle_qn}
    {u_ahb.u_slip_sync.meta_reg  hclk    u_ahb.read_id_reg    slip_toggle   slip_meta_qn}
    {u_ahb.slip_sync_reg         hclk    u_ahb.read_id_reg    slip_sync_d   slip_sync_qn}
    {u_ahb.slip_seen_reg         hclk    u_ahb.read_id_reg    slip_seen_d   slip_seen_qn}
    {u_ahb.slip_reg              hclk    u_ahb.read_id_reg    slip_d        slip_qn}
    {u_ahb.read_slip_reg         hclk    u_ahb.read_id_reg    read_slip_d   read_slip_qn}
    {u_ahb.write_slip_reg        hclk    u_ahb.read_id_reg    write_slip_d  write_slip_qn}
    {u_ahb.ack_armed_reg         hclk    u_ahb.read_id_reg    ack_armed_d   ack_armed_qn}
    {hresetn_q2_reg              hclk    hresetn_q_reg        hresetn_q2_d  hresetn_q2_qn}
}
set registers [lmap register $registers {lreplace $register 0 0 [db_name [lindex $register 0]]}]
set register_master SDFHx1_ASAP7_75t_L

# A register whose leaf stands farther than this from the buffer drives and
# is driven over long wires, so it takes the strongest scan flop.
set far_distance 50
set far_master SDFHx4_ASAP7_75t_L

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name"
    }
    return $inst
}

# The output net of a cell of release 1.2's synthesis, checked against the
# function that the ECO expects of it
proc cell_net {inst_name function} {
    set inst [find_inst $inst_name]
    set master [[$inst getMaster] getName]
    if {![string match ${function}x* $master]} {
        error "$inst_name is $master, expected a $function"
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        error "$inst_name/Y has no net"
    }
    return $net
}

proc pin_net {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "$inst_name/$pin has no net"
    }
    return [$iterm getNet]
}

# The net of an input port that its logic reads: the port's net followed
# through buffers, taking the net with the most loads that are not buffers
proc logic_nets {net depth} {
    if {$depth > 8} {
        error "buffer chain from [$net getName] is too long"
    }
    set found {}
    set logic 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[logic_nets [$output getNet] [expr {$depth + 1}]]
                }
            }
        } else {
            incr logic
        }
    }
    if {$logic > 0} {
        lappend found [list $logic $net]
    }
    return $found
}

proc port_logic_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set best [lindex [lsort -integer -decreasing -index 0 [logic_nets [$bterm getNet] 0]] 0]
    if {$best eq ""} {
        error "port $port reaches no logic"
    }
    return [lindex $best 1]
}

# The input of an output port's buffer
proc port_buffer_input {port} {
    set net [[$::block findBTerm $port] getNet]
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "output $port has no port buffer"
    }
    return [[$driver getInst] findITerm A]
}

# Fill and decap cells in a window around a point (database units), taken
# out so that a new cell can be legalized there. What stays free is filled
# again after the detailed route.
set fill_removed 0
proc clear_fill {x y} {
    set half_width [expr {8 * $::dbu}]
    set half_height [expr {round(1.2 * $::dbu)}]
    foreach inst [$::block getInsts] {
        if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMax] > $x - $half_width && [$box xMin] < $x + $half_width
                && [$box yMax] > $y - $half_height && [$box yMin] < $y + $half_height} {
            odb::dbInst_destroy $inst
            incr ::fill_removed
        }
    }
}

# Clock leaves
# A leaf is a net that clocks scan flops and is driven by a clock buffer. Its
# root is found through buffers and inverters, and a leaf behind a clock gate
# is not free-running, so it is left out.
proc clock_root {net depth} {
    if {$depth > 64} {
        error "clock trace of [$net getName] is too deep"
    }
    if {[llength [$net getBTerms]] > 0} {
        return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return gated
    }
    if {[regexp {^(BUF|INV)} $master]} {
        return [clock_root [[$inst findITerm A] getNet] [expr {$depth + 1}]]
    }
    # The test clock multiplexer of hclk and clk_rx
    return "mux:[$net getName]"
}

if {$step eq "edit"} {
    # Fill stays in place but where a new cell goes (proc clear_fill). The
    # other cells then keep the neighbours they had in release 1.2's route,
    # and the router finds the same pin access for them.
    global_route -start_incremental

    # Mapped logic
    # slip_cells.v is the yosys netlist of eco/slip_cells.v: a list of kit
    # cells with their pin connections, in one module.
    set mapped [open $build/slip_cells.v]
    set text [read $mapped]
    close $mapped
    regsub -all {//[^\n]*} $text {} text
    set cells {}
    foreach {all master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
        set connections {}
        foreach {pin_all pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
            lappend connections $pin [string trim $net]
        }
        lappend cells [list $master $name $connections]
    }
    set assigns {}
    foreach {all left right} [regexp -all -inline {\n\s*assign\s+(\S+)\s*=\s*([^;]+);} $text] {
        lappend assigns [string trim $left] [string trim $right]
    }
    if {[llength $cells] == 0} {
        error "no cells in $build/slip_cells.v"
    }

    # Nets of slip_cells' ports in the database
    set port_net [dict create]
    dict set port_net read_gate_enable [pin_net u_eb.u_read_ptr_gate.u_icg ENA]
    dict set port_net reading_d [pin_net u_eb.reading_reg D]
    dict set port_net reading_qn [pin_net u_eb.reading_reg QN]
    dict set port_net rst_pix [pin_net u_rst_pix_sync.stage2_reg QN]
    dict set port_net rx_rst_in_pix_qn [pin_net rx_rst_in_pix_reg QN]
    dict set port_net rx_rst_in_pix_raw [pin_net u_rx_rst_pix_sync.stage2_reg QN]
    dict set port_net hresetn_q_qn [pin_net hresetn_q_reg QN]
    dict set port_net ack_sync_qn [pin_net u_ahb.ack_sync_reg QN]
    dict set port_net commit_req_qn [pin_net commit_req_reg QN]
    dict set port_net pix_in_reset_qn [pin_net pix_rst_in_h_reg QN]
    for {set b 0} {$b < 6} {incr b} {
        dict set port_net "write_gray_qn\[$b\]" [pin_net [db_name "u_eb.g_write_gray_sync\[$b\].u_sync.q_reg"] QN]
        dict set port_net "read_gray_qn\[$b\]" [pin_net [db_name "u_eb.g_read_gray_sync\[$b\].u_sync.d_reg"] QN]
    }

    # The level compare of 16 or more, as release 1.2's synthesis named the
    # gate that feeds the Gray pointer's multiplexers and the clock gate
    dict set port_net overrun [cell_net _63422_ NAND2]
    foreach {port name} {hresetn hresetn hsel hsel hready hready htrans_1 htrans[1] hwrite hwrite hwdata_0 hwdata[0]} {
        dict set port_net $port [port_logic_net $name]
    }
    for {set b 0} {$b < 12} {incr b} {
        dict set port_net "haddr\[$b\]" [port_logic_net "haddr\[$b\]"]
    }
    for {set b 0} {$b < 3} {incr b} {
        dict set port_net "hsize\[$b\]" [port_logic_net "hsize\[$b\]"]
    }
    dict set port_net hreadyout [[port_buffer_input hreadyout] getNet]
    set error_first_d [[find_inst u_ahb.error_first_reg] findITerm D]
    dict set port_net error_first_d_old [$error_first_d getNet]
    set hrdata_buffer_input [port_buffer_input "hrdata\[0\]"]
    dict set port_net hrdata_0_old [$hrdata_buffer_input getNet]
    foreach {port net} $port_net {
        note "tap $port: [$net getName]"
    }

    # Registers
    set register_master_object [[ord::get_db] findMaster $register_master]
    set new_insts {}
    set new_nets {}
    proc new_net {name} {
        set net [odb::dbNet_create $::block $name]
        if {$net eq "NULL"} {
            error "cannot create net $name"
        }
        lappend ::new_nets $net
        return $net
    }
    foreach register $registers {
        lassign $register name clock beside d_port qn_port
        if {[$block findInst $name] ne "NULL"} {
            error "$name is already in the database"
        }
        set inst [odb::dbInst_create $block $register_master_object $name]
        lappend new_insts $inst
        set anchor [center [find_inst $beside]]
        $inst setLocation [lindex $anchor 0] [lindex $anchor 1]
        $inst setPlacementStatus PLACED
        set qn_net [new_net "${prefix}_[string map {. _ \\ {} [ _ ] _} $name]_qn"]
        [$inst findITerm QN] connect $qn_net
        dict set port_net $qn_port $qn_net
    }

    # Output ports of slip_cells: new nets, but for the two that replace a net
    foreach {port net_name} {
        armed_d armed_d slip_event event slip_toggle_d toggle_d slip_toggle toggle slip_sync_d sync_d
        slip_seen_d seen_d slip_d slip_d read_slip_d read_slip_d
        write_slip_d write_slip_d error_first_d error_first_d hrdata_0 hrdata_0
    } {
        dict set port_net $port [new_net "${prefix}_$net_name"]
    }
    foreach {port net_name} {
        gate_reading gate_reading reading_allowed reading_allowed
        following_d following_d restart_d restart_d stepped_d stepped_d follow_0_d follow_0_d follow_1_d follow_1_d follow_2_d follow_2_d
        hresetn_q2_d hresetn_q2_d ack_armed_d ack_armed_d ack_n ack_n
    } {
        dict set port_net $port [new_net "${prefix}_$net_name"]
    }
    foreach register $registers {
        lassign $register name clock beside d_port qn_port
        [[find_inst $name] findITerm D] connect [dict get $port_net $d_port]
    }

    # Pins that a new output takes over: the reading input of the gate that
    # drives the read pointer's clock-gate enable, and the read-side reset
    # input of the gate that drives reading's D pin
    proc driver_input {sink_inst sink_pin test} {
        set driver [driver_of [pin_net $sink_inst $sink_pin]]
        if {$driver eq "NULL"} {
            error "$sink_inst/$sink_pin has no driver"
        }
        set found {}
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [{*}$test [$iterm getNet]]} {
                lappend found $iterm
            }
        }
        if {[llength $found] != 1} {
            error "[[$driver getInst] getName] has [llength $found] inputs that pass the test, expected one"
        }
        return [lindex $found 0]
    }
    # reading: reading_reg's QN through buffers and an odd number of inverters
    proc is_reading {net {inverted 0} {depth 0}} {
        if {$net eq [pin_net u_eb.reading_reg QN]} {
            return $inverted
        }
        set driver [driver_of $net]
        if {$depth > 6 || $driver eq "NULL"} {
            return 0
        }
        set master [[[$driver getInst] getMaster] getName]
        set input [[[$driver getInst] findITerm A] getNet]
        if {[regexp {^(BUF|HB)} $master]} {
            return [is_reading $input $inverted [expr {$depth + 1}]]
        }
        if {[string match INV* $master]} {
            return [is_reading $input [expr {1 - $inverted}] [expr {$depth + 1}]]
        }
        return 0
    }
    # A net whose cone reaches rst_pix within six cells
    proc from_reset {net {depth 0}} {
        if {$net eq [pin_net u_rst_pix_sync.stage2_reg QN]} {
            return 1
        }
        set driver [driver_of $net]
        if {$depth >= 6 || $driver eq "NULL" || [regexp {DFF|SDF} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        foreach iterm [[$driver getInst] getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [from_reset [$iterm getNet] [expr {$depth + 1}]]} {
                return 1
            }
        }
        return 0
    }
    set replaced {}
    foreach {iterm new_port} [list \
            [driver_input u_eb.u_read_ptr_gate.u_icg ENA is_reading] gate_reading \
            [driver_input u_eb.reading_reg D from_reset] reading_allowed] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend replaced [$iterm getNet]
        $iterm disconnect
        $iterm connect [dict get $port_net $new_port]
        note "pin $name: from [[lindex $replaced end] getName] to [[dict get $port_net $new_port] getName]"
    }

    # A net that a new output takes over: every load moves but scan inputs,
    # which keep their chain. No new cell is connected yet.
    foreach {old_port new_port} {ack_sync_qn ack_n} {
        set old_net [dict get $port_net $old_port]
        set moved 0
        foreach iterm [$old_net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
                continue
            }
            if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
                error "[$old_net getName] drives a buffer, [[$iterm getInst] getName]"
            }
            $iterm disconnect
            $iterm connect [dict get $port_net $new_port]
            incr moved
        }
        if {$moved == 0} {
            error "[$old_net getName] has no load to move"
        }
        lappend replaced $old_net
        note "net [$old_net getName]: $moved loads to [[dict get $port_net $new_port] getName]"
    }
    $error_first_d disconnect
    $error_first_d connect [dict get $port_net error_first_d]
    $hrdata_buffer_input disconnect
    $hrdata_buffer_input connect [dict get $port_net hrdata_0]

    # Cells, and their internal nets
    set local_net [dict create]
    proc resolve {name} {
        set name [string trim $name]
        regsub {^\\} $name {} name
        if {[dict exists $::port_net $name]} {
            return [dict get $::port_net $name]
        }
        if {[dict exists $::alias $name]} {
            return [resolve [dict get $::alias $name]]
        }
        if {![dict exists $::local_net $name]} {
            set index [dict size $::local_net]
            dict set ::local_net $name [new_net "${::prefix}_n$index"]
        }
        return [dict get $::local_net $name]
    }
    # An assign between two ports joins their nets, which the database
    # cannot do, so the mapped netlist must drive each output from a cell.
    set alias [dict create]
    foreach {left right} $assigns {
        if {[dict exists $port_net $left]} {
            error "slip_cells drives output $left from $right directly"
        }
        dict set alias $left $right
    }
    set index 0
    foreach cell $cells {
        lassign $cell master_name cell_name connections
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        set inst [odb::dbInst_create $block $master "${prefix}_c$index"]
        incr index
        lappend new_insts $inst
        foreach {pin net_name} $connections {
            [$inst findITerm $pin] connect [resolve $net_name]
        }
    }
    note "cells added: [llength $registers] registers, [llength $cells] logic cells"

    # Clock and scan enable
    # Each register hangs on the nearest free-running leaf of its clock. The
    # hclk leaves are found from the register named for each.
    set leaves [dict create clk_pix {} hclk {}]
    set root_of [dict create]
    foreach net [$block getNets] {
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
                    && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                incr sinks
            }
        }
        if {$sinks == 0} {
            continue
        }
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        dict set root_of [$net getName] [clock_root $net 0]
    }
    set hclk_root [dict get $root_of [[[[find_inst u_ahb.read_id_reg] findITerm CLK] getNet] getName]]
    set pix_root [dict get $root_of [[[[find_inst u_eb.reading_reg] findITerm CLK] getNet] getName]]
    if {$pix_root ne "clk_pix" || ![string match mux:* $hclk_root]} {
        error "unexpected clock roots $pix_root and $hclk_root"
    }
    foreach {name root} $root_of {
        if {$root eq $pix_root} {
            dict lappend leaves clk_pix [$block findNet $name]
        } elseif {$root eq $hclk_root} {
            dict lappend leaves hclk [$block findNet $name]
        }
    }
    note "free-running leaves: [llength [dict get $leaves clk_pix]] clk_pix, [llength [dict get $leaves hclk]] hclk"
}

if {$step eq "edit"} {
    # Scan chains of release 1.2, as its tree stage listed them
    set chain_list [open $::env(START_BUILD)/scan_chains_cts.txt]
    set chain_of [dict create]
    set chains [dict create]
    foreach line [split [read $chain_list] "\n"] {
        if {[regexp {^chain (\d+) (\S+) (\d+) (\S+) (\S+)} $line -> k domain length scan_in scan_out]} {
            dict set chains $k [dict create domain $domain scan_in $scan_in scan_out $scan_out order {} added 0]
        } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
            dict with chains $k {
                lappend order $name
            }
            dict set chain_of $name $k
        }
    }
    close $chain_list

    # The pin on a flop's QN net that starts its link to the next stage, the
    # next flop's SI or the scan_out port, through buffers and inverters
    proc reaches {net target depth} {
        if {$depth > 16} {
            return 0
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $target} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {"[$inst getName]/SI" eq $target && [[$iterm getMTerm] getName] eq "SI"} {
                return 1
            }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                            && [reaches [$output getNet] $target [expr {$depth + 1}]]} {
                        return 1
                    }
                }
            }
        }
        return 0
    }
    proc link_start {net target} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {"[$inst getName]/SI" eq $target && [[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"
                            && [reaches [$output getNet] $target 1]} {
                        return $iterm
                    }
                }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $target} {
                error "[$net getName] drives $target with no pin to move"
            }
        }
        error "no link from [$net getName] to $target"
    }

    # Leaf of each new register and its place in a chain
    # Each register goes to the nearest free-running leaf of its clock whose
    # chain is among the shortest of the domain, so the chains of a domain
    # still differ by one flop at most. The list puts first the registers
    # whose paths meet the level compare, which take the leaves nearest the
    # buffer. A register joins at the end of the leaf's run, or one place
    # before it where a synchronizer's first stage would end a chain.
    set far_registers {}
    proc chain_length {k} {
        return [llength [dict get $::chains $k order]]
    }
    foreach register $registers {
        lassign $register name clock beside d_port qn_port
        set inst [find_inst $name]
        set anchor [center $inst]
        set domain_chains {}
        foreach k [dict keys $chains] {
            if {[dict get $chains $k domain] eq $clock} {
                lappend domain_chains $k
            }
        }
        set shortest [tcl::mathfunc::min {*}[lmap k $domain_chains {chain_length $k}]]
        set choice {}
        foreach leaf [dict get $leaves $clock] {
            set k ""
            foreach iterm [$leaf getITerms] {
                set sink [$iterm getInst]
                if {[dict exists $chain_of [$sink getName]]} {
                    set k [dict get $chain_of [$sink getName]]
                    break
                }
            }
            if {$k eq "" || [chain_length $k] != $shortest} {
                continue
            }
            set driver [[driver_of $leaf] getInst]
            set d [expr {abs([lindex [center $driver] 0] - [lindex $anchor 0]) + abs([lindex [center $driver] 1] - [lindex $anchor 1])}]
            lappend choice [list $d $leaf $k]
        }
        if {[llength $choice] == 0} {
            error "no leaf of $clock for $name"
        }
        lassign [lindex [lsort -real -index 0 $choice] 0] d leaf k
        [$inst findITerm CLK] connect $leaf
        if {$d > $far_distance * $dbu} {
            $inst swapMaster [[ord::get_db] findMaster $far_master]
            lappend far_registers $inst
        }

        set order [dict get $chains $k order]
        set run {}
        for {set i 0} {$i < [llength $order]} {incr i} {
            if {[[[find_inst [lindex $order $i]] findITerm CLK] getNet] eq $leaf} {
                lappend run $i
            }
        }
        if {[lindex $run end] - [lindex $run 0] + 1 != [llength $run]} {
            error "leaf [$leaf getName] has more than one run on chain $k"
        }
        set after [lindex $run end]
        if {[string match *meta* $name] && $after == [llength $order] - 1} {
            incr after -1
        }
        if {$after < 0} {
            error "no place for $name on chain $k"
        }
        set previous [find_inst [lindex $order $after]]
        if {$after + 1 < [llength $order]} {
            set target "[lindex $order [expr {$after + 1}]]/SI"
        } else {
            set target [dict get $chains $k scan_out]
        }
        set previous_net [[$previous findITerm QN] getNet]
        set start [link_start $previous_net $target]
        $start disconnect
        $start connect [[$inst findITerm QN] getNet]
        [$inst findITerm SI] connect $previous_net
        [$inst findITerm SE] connect [[$previous findITerm SE] getNet]

        # The register stands beside the flop it follows on the chain, which
        # the same leaf clocks, so the leaf keeps its spread and the new
        # wires are data wires.
        lassign [center $previous] x y
        $inst setLocation $x $y
        dict set chains $k order [linsert $order [expr {$after + 1}] $name]
        dict set chains $k added [expr {[dict get $chains $k added] + 1}]
        dict set chain_of $name $k
        note [format "register %s: leaf %s (%.1f um away), chain %d after %s" $name [$leaf getName] \
                  [expr {$d / double($dbu)}] $k [$previous getName]]
    }

    # Chain list of the ECO, in the format of the tree stage
    set listing [open $build/scan_chains_cts.txt w]
    puts $listing "# chain domain length scan_in scan_out; flops in shift order"
    puts $listing "# Release 1.2's chains with the new registers of the ECO (flow/scripts/eco_slip.tcl)."
    puts $listing "# SDFHx1 has only QN, so every stage inverts the shifted data."
    foreach k [lsort -integer [dict keys $chains]] {
        set order [dict get $chains $k order]
        puts $listing "chain $k [dict get $chains $k domain] [llength $order] [dict get $chains $k scan_in] [dict get $chains $k scan_out]"
        foreach name $order {
            puts $listing "  $name"
        }
    }
    close $listing

    # Places
    # Each logic cell starts at the median of the pins it connects, so that
    # the one long net to the hclk side does not pull the clk_pix cells over,
    # in three passes so that chains of new cells settle. Registers on far
    # leaves do not count, so the logic stays beside the buffer and each long
    # wire is one net from a far register's QN or to its D pin. The legalizer
    # then moves only new cells into free sites.
    set logic_insts [lrange $new_insts [llength $registers] end]
    for {set pass 0} {$pass < 3} {incr pass} {
        foreach inst $logic_insts {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {[$other getInst] ne $inst && [$other getInst] ni $far_registers} {
                        lassign [center [$other getInst]] x y
                        lappend xs $x
                        lappend ys $y
                    }
                }
            }
            if {[llength $xs] > 0} {
                set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
                set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
        }
    }
    # Drive
    # A logic cell whose output net spans more than 40 um, to a register on a
    # far leaf, takes the strongest drive of its function up to x4, since the
    # mapping chose the smallest.
    set long_span [expr {40 * $dbu}]
    foreach inst $logic_insts {
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)x([0-9]+)_ASAP7_75t_(R|L|SL)$} $master -> function drive flavour]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                foreach other [[$iterm getNet] getITerms] {
                    lassign [center [$other getInst]] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] == 0} {
            continue
        }
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span <= $long_span} {
            continue
        }
        set strongest ""
        set strongest_drive $drive
        foreach lib [[ord::get_db] getLibs] {
            foreach candidate [$lib getMasters] {
                if {[regexp "^${function}x(\[0-9\]+)_ASAP7_75t_${flavour}\$" [$candidate getName] -> candidate_drive]
                        && $candidate_drive > $strongest_drive && $candidate_drive <= 4} {
                    set strongest $candidate
                    set strongest_drive $candidate_drive
                }
            }
        }
        if {$strongest ne ""} {
            $inst swapMaster $strongest
            note [format "drive %s: %s to %s, output spans %.1f um" [$inst getName] $master \
                      [$strongest getName] [expr {$span / double($dbu)}]]
        }
    }

    foreach inst $new_insts {
        lassign [center $inst] x y
        clear_fill $x $y
    }
    note "fill cells removed: $fill_removed"
    set status [dict create]
    foreach inst [$block getInsts] {
        if {$inst ni $new_insts} {
            dict set status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    # A median can fall inside the buffer's macro, so the legalizer may look
    # further than its default for a free site.
    detailed_placement -max_displacement {2000 400}
    foreach {name placement} $status {
        [$block findInst $name] setPlacementStatus $placement
    }
    foreach inst $new_insts {
        lassign [center $inst] x y
        note [format "placed %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    check_placement -verbose
    global_connect

    global_route -end_incremental
    note "nets added: [llength $new_nets]"

    # Nets whose pins changed: every net of a new cell, and the nets that
    # lost a pin to one. Their wires are routed again after repair.
    set changed [dict create]
    foreach inst $new_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set changed [$net getName] 1
            }
        }
    }
    foreach net [list [dict get $port_net error_first_d_old] [dict get $port_net hrdata_0_old] {*}$replaced] {
        dict set changed [$net getName] 1
    }
    set out [open $build/eco_changed_nets.txt w]
    puts $out [join [lsort [dict keys $changed]] "\n"]
    close $out
    note "nets to route again: [dict size $changed]"
    set out [open $build/eco_new_insts.txt w]
    puts $out [join [lmap inst $new_insts {$inst getName}] "\n"]
    close $out
}

proc read_list {path} {
    set in [open $path]
    set names [lsearch -all -inline -not [split [read $in] "\n"] {}]
    close $in
    return $names
}

if {$step in {hold_func hold_shift}} {
    # Hold and setup of the new paths on global-route parasitics
    # Every path through a new cell, and every path into a new register, is
    # held to the specification's hold margin at both corners, in each mode
    # in turn, by a buffer ahead of its endpoint. Release 1.2's own paths into
    # those endpoints keep their slack and are not repaired here.
    source $platform/setRC.tcl
    set ::clock_tree_built 1
    set new_insts [lmap name [read_list $build/eco_new_insts.txt] {find_inst $name}]
    set changed [dict create]
    foreach name [read_list $build/eco_changed_nets.txt] {
        dict set changed $name 1
    }
    set hold_margin [expr {$::env(HOLD_MARGIN_PS) * 1.0}]
    set buffer_master BUFx2_ASAP7_75t_R
    set buffers 0

    proc endpoints {} {
        set pins {}
        set starts {}
        set ::new_registers {}
        foreach inst $::new_insts {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend starts [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                }
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {D SI}
                        && [string match SDFH* [[$inst getMaster] getName]]} {
                    lappend pins [get_full_name [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
                    lappend ::new_registers [get_full_name [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
                }
            }
        }
        foreach pin [get_fanout -from $starts -endpoints_only -flat] {
            lappend pins [get_full_name $pin]
        }
        set ::starts $starts
        return [lsort -unique $pins]
    }

    # Worst slack of the paths through a new cell into a pin, or of every
    # path into a new register's pin
    proc worst {pin kind} {
        set object [get_pins -quiet $pin]
        if {$object eq ""} {
            set object [get_ports $pin]
        }
        if {$pin in $::new_registers} {
            set value [get_property $object slack_$kind]
        } else {
            set paths [find_timing_paths -through $::starts -to $object -path_delay $kind]
            set value 1e9
            foreach path $paths {
                set value [expr {min($value, [get_property $path slack])}]
            }
        }
        if {![string is double -strict $value] || abs($value) > 1e6} {
            return 1e9
        }
        return $value
    }

    foreach mode [list $mode] {
        if {$mode eq "func"} {
            read_constraints $::env(SDC_FUNC)
        } else {
            read_constraints $::env(SDC_SHIFT)
            unset_case_analysis [get_ports scan_en]
            set_false_path -from [get_ports scan_en]
        }
        for {set round 1} {$round <= 6} {incr round} {
            estimate_parasitics -global_routing
            set missing {}
            set pins [endpoints]
            foreach pin $pins {
                set slack [worst $pin min]
                if {$slack < $hold_margin} {
                    lappend missing [list $pin $slack]
                }
            }
            note "$mode hold round $round: [llength $pins] endpoints, [llength $missing] below $hold_margin ps"
            if {[llength $missing] == 0} {
                break
            }
            global_route -start_incremental
            set placed {}
            foreach entry $missing {
                lassign $entry pin slack
                set object [get_pins -quiet $pin]
                if {$object eq ""} {
                    note "  $pin: [format %.1f $slack] ps at a port, left to the port's own budget"
                    continue
                }
                # The buffer is made by odb, since insert_buffer stops in the
                # legalizer when no placement ran in the session.
                set iterm [$block findITerm $pin]
                set load_net [$iterm getNet]
                lassign [center [$iterm getInst]] x y
                set name "${prefix}_hold_${mode}_$buffers"
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $name]
                set buffered_net [odb::dbNet_create $block "${name}_net"]
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                $iterm disconnect
                $iterm connect $buffered_net
                [$buffer findITerm A] connect $load_net
                [$buffer findITerm Y] connect $buffered_net
                incr buffers
                lappend new_insts $buffer
                lappend placed $buffer
                foreach buffer_pin [$buffer getITerms] {
                    if {[$buffer_pin getNet] ne "NULL" && [[$buffer_pin getNet] getSigType] ni {POWER GROUND}} {
                        dict set changed [[$buffer_pin getNet] getName] 1
                    }
                }
                note "  $pin: [format %.1f $slack] ps, buffer $name"
            }
            if {[llength $placed] == 0} {
                break
            }
            foreach buffer $placed {
                lassign [center $buffer] x y
                clear_fill $x $y
            }
            note "  fill cells removed: $fill_removed"
            set status [dict create]
            foreach inst [$block getInsts] {
                if {$inst ni $placed} {
                    dict set status [$inst getName] [$inst getPlacementStatus]
                    $inst setPlacementStatus LOCKED
                }
            }
            detailed_placement
            foreach {name placement} $status {
                [$block findInst $name] setPlacementStatus $placement
            }
            global_connect
            global_route -end_incremental
        }
    }

    # Slack of the new paths in this mode, at both corners
    estimate_parasitics -global_routing
    set setup_worst 1e9
    set hold_worst 1e9
    foreach pin [endpoints] {
        set setup [worst $pin max]
        set hold [worst $pin min]
        set setup_worst [expr {min($setup_worst, $setup)}]
        set hold_worst [expr {min($hold_worst, $hold)}]
        note [format "endpoint %s: setup %.1f ps, hold %.1f ps" $pin $setup $hold]
    }
    note [format "new paths, %s: worst setup %.1f ps, worst hold %.1f ps; hold buffers added %d" $mode $setup_worst $hold_worst $buffers]
    check_placement -verbose

    set out [open $build/eco_changed_nets.txt w]
    puts $out [join [lsort [dict keys $changed]] "\n"]
    close $out
    set out [open $build/eco_new_insts.txt w]
    puts $out [join [lmap inst $new_insts {$inst getName}] "\n"]
    close $out
}

write_db $build/$output.odb
close $log
