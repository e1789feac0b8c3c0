# ============================================================================
# 11_recover.tcl -- threshold recovery on the routed lane tile
# ============================================================================
source $::env(FLOW_COMMON)/util.tcl

# The parasitics are those extracted after routing. This stage must not
# extract, because extraction drops the router's patches from the database
# that it saves. The flavours of a cell share their layout, so a swap needs
# no new routing.
load_clocked_stage [stage_file 10_drt.odb]
read_spef [stage_file 10_drt.spef]
free_scan_enable

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------
set slower [dict create SL L L R]

proc slower_cell {master} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L)$} $master -> stem vt]} { return "" }
    set name $stem[dict get $::slower $vt]
    if {[get_lib_cells -quiet */$name] eq ""} { return "" }
    return $name
}

# Worst setup slack through a cell: its least pin slack, clock pins aside
proc cell_slack {cell} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell] {
        if {[sta::is_clock $pin]} continue
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Cells of the given flavour whose every path keeps more than the margin.
# Clock tree cells and clock gates stay as built.
proc swap_candidates {vt margin} {
    set found {}
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {![string match *_ASAP7_75t_$vt $master]} continue
        set target [slower_cell $master]
        if {$target eq ""} continue
        set clocked 0
        foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $pin]} { set clocked 1 }
        }
        if {$clocked || [string match ICG* $master]} continue
        set slack [cell_slack $cell]
        if {$slack > $margin} { lappend found [list $cell $master $target $slack] }
    }
    return $found
}

proc timing_now {} {
    return [list [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
}

proc below {start} {
    lassign $start wns tns hold
    lassign [timing_now] new_wns new_tns new_hold
    return [expr {$new_wns < $wns || $new_tns < $tns || $new_hold < $hold}]
}

# Swaps a batch and keeps it if no worst slack falls below the start;
# a batch that fails is halved until the cells that cost slack are found.
proc try_batch {batch start} {
    foreach item $batch {
        lassign $item cell master target
        replace_cell $cell $target
    }
    if {![below $start]} { return [llength $batch] }
    foreach item $batch {
        lassign $item cell master target
        replace_cell $cell $master
    }
    if {[llength $batch] <= 8} { return 0 }
    set half [expr {[llength $batch] / 2}]
    return [expr {[try_batch [lrange $batch 0 $half-1] $start] + [try_batch [lrange $batch $half end] $start]}]
}

# Cells with the most slack go first.
proc recover_pass {vt margin start} {
    set order [lsort -real -decreasing -index 3 [swap_candidates $vt $margin]]
    set kept 0
    for {set first 0} {$first < [llength $order]} {incr first 1000} {
        incr kept [try_batch [lrange $order $first $first+999] $start]
    }
    lassign [timing_now] wns tns hold
    puts [format "recover: %s at %s ps: %d of %d swaps kept, WNS %.1f, TNS %.1f, hold WNS %.1f" \
        $vt $margin $kept [llength $order] $wns $tns $hold]
}

# ----------------------------------------------------------------------------
# Recovery
# ----------------------------------------------------------------------------
report_stage 11_recover_before
report_power -corner slow > [report_file 11_recover_power_before.txt]

# No worst slack may fall below its value on arrival.
set start [timing_now]
foreach margin [setting RECOVER_SLACK] {
    recover_pass SL $margin $start
    recover_pass L $margin $start
}
if {[below $start]} { error "recover: slack fell below its value on arrival" }

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_power -corner slow > [report_file 11_recover_power.txt]
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    > [report_file 11_recover_setup.txt]
report_checks -path_delay min -group_path_count 10 -scenes fast > [report_file 11_recover_hold.txt]

save_stage 11_recover
report_stage 11_recover
