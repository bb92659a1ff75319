# Swap every DFFHQNx1 for SDFHx1
# SDFHx1 has the same D, CLK and QN and adds SI and SE. SE goes to scan_en.
# SI is tied to the flop's own QN for now, which is harmless in both modes,
# and the chains are stitched by location after global placement.
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en_net
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx1_ASAP7_75t_(.+)$} $master_name -> flavor]} {
        continue
    }
    set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavor]
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block "${name}_qn"]
    }

    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} {
        [$scan_inst findITerm $pin] connect [dict get $nets $pin]
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}

# Clock gates take their test enable from scan_en too.
set gates_tied 0
foreach inst [$block getInsts] {
    if {![string match ICGx* [[$inst getMaster] getName]]} {
        continue
    }
    set se [$inst findITerm SE]
    if {[$se getNet] ne $scan_en_net} {
        if {[$se getNet] ne "NULL"} {
            $se disconnect
        }
        $se connect $scan_en_net
        incr gates_tied
    }
}

set remaining 0
foreach inst [$block getInsts] {
    if {[string match DFFHQ* [[$inst getMaster] getName]]} {
        incr remaining
    }
}
if {$remaining > 0} {
    error "$remaining flops left without a scan twin"
}
puts $report "scan_swapped $swapped"
puts $report "clock_gates_tied $gates_tied"
