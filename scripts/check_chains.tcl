# Scan chain items
#
# Sourced by check_floorplan.tcl on the placed database, or run alone on any
# database (make check-chains, on the final one):
#   CHAINS_DB=build/hdrr/final.odb openroad -no_init -exit scripts/check_chains.tcl
# Each chain starts at scan_in[k], runs SI to QN through buffers and
# inverters only, ends at scan_out[k], stays in one clock domain and does not
# end on a synchronizer's first stage. Every scan flop is on a chain, there
# are six chains on clk_pix and one each on clk_rx and hclk, and the chains
# of one domain differ in length by at most one flop. With LEAF_ORDER=1 (the
# order of scan_order.tcl, after the tree) each chain also visits each clock
# leaf in one run, with one more run allowed for the end rule.
set chains_alone [expr {[info commands check] eq ""}]
if {$chains_alone} {
    set failures 0
    proc check {ok what} {
        if {$ok} {
            puts "pass  $what"
        } else {
            puts "FAIL  $what"
            incr ::failures
        }
    }
    if {![info exists ::env(CHAINS_DB)] || ![file exists $::env(CHAINS_DB)]} {
        error "CHAINS_DB is not set or does not exist"
    }
    set chains_db [odb::dbDatabase_create]
    odb::read_db $chains_db $::env(CHAINS_DB)
    set block [[$chains_db getChip] getBlock]
    puts "chains of $::env(CHAINS_DB)"
}
set leaf_order [expr {[info exists ::env(LEAF_ORDER)] && $::env(LEAF_ORDER) eq "1"}]
set clock_ports {clk_pix clk_rx hclk}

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
        return {}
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
    if {[string match ICG* [[$inst getMaster] getName]]} {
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

set domain_of_net [dict create]
proc domain_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return "unclocked"
    }
    set key [$net getName]
    if {[dict exists $::domain_of_net $key]} {
        return [dict get $::domain_of_net $key]
    }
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
        set domain "unknown{$reached}"
    }
    dict set ::domain_of_net $key $domain
    return $domain
}

# The scan inputs that a net reaches, through buffers and inverters
proc scan_loads {net depth} {
    set loads {}
    if {$depth > 16} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
            lappend loads $inst
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$output getNet] [expr {$depth + 1}]]
                }
            }
        }
    }
    return $loads
}

proc reaches_port {net name depth} {
    if {$depth > 16} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $name} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" \
                    && [reaches_port [$output getNet] $name [expr {$depth + 1}]]} {
                    return 1
                }
            }
        }
    }
    return 0
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

set chained 0
set chain_lengths {}
set domains {}
set chains_ok 1
for {set k 0} {$k < 8} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        check 0 "scan_in\[$k\] is connected"
        set chains_ok 0
        continue
    }
    set loads [scan_loads [$port getNet] 0]
    set chain {}
    set chain_domains {}
    while {[llength $loads] == 1} {
        set inst [lindex $loads 0]
        if {$inst in $chain} {
            break
        }
        lappend chain $inst
        lappend chain_domains [domain_of $inst]
        set loads [scan_loads [[$inst findITerm QN] getNet] 0]
    }
    if {[llength $loads] > 1} {
        check 0 "chain $k does not branch"
        set chains_ok 0
        continue
    }
    set last [lindex $chain end]
    lappend chain_lengths [list [lindex [lsort -unique $chain_domains] 0] [llength $chain]]
    set runs 0
    set previous_leaf {}
    foreach inst $chain {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$leaf ne $previous_leaf} {
            incr runs
        }
        set previous_leaf $leaf
    }
    set leaves [llength [lsort -unique [lmap inst $chain {[[$inst findITerm CLK] getNet] getName}]]]
    set ends [expr {$last ne "" && [reaches_port [[$last findITerm QN] getNet] "scan_out\[$k\]" 0]}]
    set chain_domains [lsort -unique $chain_domains]
    incr chained [llength $chain]
    lappend domains [lindex $chain_domains 0]
    if {!$ends || [llength $chain_domains] != 1 || [string match *meta* [$last getName]]} {
        set chains_ok 0
    }
    puts "      chain $k: [llength $chain] flops, [join $chain_domains {, }], ends on [expr {$last eq {} ? {nothing} : [$last getName]}]"
    check $ends "chain $k ends on scan_out\[$k\]"
    check [expr {[llength $chain_domains] == 1}] "chain $k stays in one domain"
    check [expr {$last ne "" && ![string match *meta* [$last getName]]}] "chain $k does not end on a synchronizer's first stage"
    if {$leaf_order} {
        check [expr {$runs <= $leaves + 1}] "chain $k visits each of its $leaves clock leaves in one run ($runs runs)"
    }
}
check [expr {$chained == $scan_flops && $scan_flops > 0}] "every scan flop is in a chain ($chained of $scan_flops)"
set counts [list [llength [lsearch -all $domains clk_pix]] [llength [lsearch -all $domains clk_rx]] [llength [lsearch -all $domains hclk]]]
check [expr {$counts eq {6 1 1}}] "chains per domain clk_pix, clk_rx, hclk are 6, 1, 1 ([join $counts {, }])"
foreach domain $clock_ports {
    set lengths {}
    foreach entry $chain_lengths {
        if {[lindex $entry 0] eq $domain} {
            lappend lengths [lindex $entry 1]
        }
    }
    if {[llength $lengths] > 0} {
        set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
        check [expr {$spread <= 1}] "chains on $domain differ in length by at most one flop ([join $lengths {, }])"
    }
}

if {$chains_alone} {
    if {$failures > 0} {
        puts "check-chains: $failures failed"
        exit 1
    }
    puts "check-chains: all passed"
}
