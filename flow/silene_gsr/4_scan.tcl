# ============================================================================
# 4_scan.tcl -- plain flops of the top swapped for scan flops
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage

set block [ord::get_db_block]
set db    [ord::get_db]

# Scan twins by size; the threshold suffix is kept.
set twins [dict create DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { stage_fail "scan_en drives no net" }

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The chain inputs stay open until the flops are stitched after placement.
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx\d)_(ASAP7_75t_\w+)$} $name -> size suffix]} continue
    if {![dict exists $twins $size]} {
        lappend left [$inst getName]
        continue
    }
    set master [$db findMaster "[dict get $twins $size]_$suffix"]
    if {$master eq "NULL"} { stage_fail "no cell [dict get $twins $size]_$suffix" }

    # The scan flop has two pins more, so the instance is made anew under
    # the same name and takes over the old one's nets.
    set inst_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
if {[llength $left]} { stage_fail "flops with no scan twin: [lrange $left 0 9]" }

# Inferred clock gates come with their test enable tied low. The scan enable
# opens them in shift, so the flops behind them shift too.
set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    incr gates
}
puts "scan_swap: $gates clock gates put on the scan enable"

# No other flop may remain outside the chains.
set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^(DFF|DHL|DLL)} [$master getName]]} { lappend plain [$inst getName] }
}
if {[llength $plain]} { stage_fail "flops or latches without scan: [lrange $plain 0 9]" }

global_connect

set handle [open [setting FLOW_REPORTS]/scan_swap.txt w]
puts $handle "swapped_flops $swapped"
close $handle
puts "scan_swap: $swapped flops swapped"

save_stage
