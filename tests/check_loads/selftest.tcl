# Self-test of flow/scripts/check_loads.tcl
# The check must pass on the database given (DB) and fail once a single
# BUFx2 is added whose input joins a signal net and whose output drives
# nothing. Nothing is written back.
source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(DB)
set block [ord::get_db_block]

if {[catch {source $::env(FLOW_DIR)/scripts/check_loads.tcl} message]} {
    puts "check-loads-selftest: FAIL, the check fails on the unchanged database: $message"
    exit 1
}

# One flop's QN net gets a buffer that drives nothing.
set net NULL
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm QN] getNet]
        break
    }
}
if {$net eq "NULL"} {
    puts "check-loads-selftest: FAIL, no scan flop to hang the probe on"
    exit 1
}
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set probe [odb::dbInst_create $block $master unloaded_probe]
[$probe findITerm A] connect $net
set output [odb::dbNet_create $block unloaded_probe_out]
[$probe findITerm Y] connect $output

if {![catch {source $::env(FLOW_DIR)/scripts/check_loads.tcl} message]} {
    puts "check-loads-selftest: FAIL, the check passes with one unloaded buffer"
    exit 1
}
if {![string match "1 standard cells drive nothing: unloaded_probe (BUFx2_ASAP7_75t_R)*" $message]} {
    puts "check-loads-selftest: FAIL, the check failed for another reason: $message"
    exit 1
}
puts "check-loads-selftest: the check failed as it should: $message"
puts "check-loads-selftest: pass"
