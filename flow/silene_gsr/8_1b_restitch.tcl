# ============================================================================
# 8_1b_restitch.tcl -- top scan chains restitched by clock leaf
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] .. common restitch.tcl]

load_stage

# The tree order reads the arrivals of the built tree.
set options {}
if {[setting SCAN_RESTITCH_ORDER bands] eq "tree"} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set options [dict create order tree rise [setting SCAN_RESTITCH_RISE] \
        skew [setting SCAN_LOCKUP_SKEW] derate [setting SCAN_LOCKUP_DERATE]]
}

set ports {}
for {set chain 0} {$chain < 9} {incr chain} { lappend ports "scan_out\[$chain\]" }
if {[catch {restitch::chains $ports [setting SCAN_LOCKUP_CELL DLLx1_ASAP7_75t_R] [setting SCAN_RESTITCH_BAND 30] \
        [setting SCAN_LOCKUP_SPAN 150] [setting FLOW_REPORTS]/restitch.txt $options} result]} {
    stage_fail $result
}

detailed_placement
if {[catch {check_placement -verbose} result]} { stage_fail "placement is not legal after the restitch: $result" }
save_stage
