# ============================================================================
# 10_vt.tcl -- cells moved to slower threshold flavours where slack allows
# ============================================================================
# Runs twice. The choosing pass times the routed top on extracted wires and
# writes the swaps to a list. Extraction drops the router's patches, so the
# applying pass starts again from the routed database, makes the swaps,
# which keep every footprint and pin, and saves.

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] vt_mix.tcl]

load_stage
set block [ord::get_db_block]
set db    [ord::get_db]
set reports [setting FLOW_REPORTS]
set swap_list [setting FLOW_OUT].swaps

# ----------------------------------------------------------------------------
# Applying pass
# ----------------------------------------------------------------------------
if {[setting VT_PASS] eq "apply"} {
    set handle [open $swap_list r]
    set count 0
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] != 2} continue
        lassign $line name master
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [$db findMaster $master] eq "NULL"} { stage_fail "swap list names $name $master" }
        $inst swapMaster [$db findMaster $master]
        incr count
    }
    close $handle
    puts "vt: $count swaps applied"
    save_stage
    write_verilog -remove_cells [list [setting FLOW_TAP_CELL] {*}[setting FILL_CELLS]] [setting FLOW_OUT].v
    exit 0
}

# ----------------------------------------------------------------------------
# Choosing pass
# ----------------------------------------------------------------------------
extracted_parasitics [setting FLOW_OUT].spef
port_reference {read_spef [setting FLOW_OUT].spef}

proc worst {side} {
    tee -variable text -quiet [list report_worst_slack -$side -digits 3]
    regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value
    return $value
}
proc total {side} {
    tee -variable text -quiet [list report_tns -$side -digits 3]
    regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value
    return $value
}

set original [dict create]
foreach inst [$block getInsts] { dict set original [$inst getName] [[$inst getMaster] getName] }
set setup_before [worst max]
set hold_before  [worst min]
set tns_before   [total max]
set mix_before   [vt_mix]

# Slower twin of a cell: SLVT to LVT, LVT to RVT
proc slower {master} {
    if {[regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem suffix]} {
        return $stem[expr {$suffix eq "SL" ? "L" : "R"}]
    }
    return ""
}

# Logic cells only: no clock network, nothing kept by hand
proc candidates {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![vt_counted $inst] || [$inst isDoNotTouch]} continue
        set twin [slower [[$inst getMaster] getName]]
        if {$twin eq "" || [$::db findMaster $twin] eq "NULL"} continue
        set clocked 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clocked 1 }
        }
        if {$clocked} continue
        lappend found $inst
    }
    return $found
}

proc setup_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc swap {insts} {
    foreach inst $insts {
        replace_cell [get_cells [$inst getName]] [slower [[$inst getMaster] getName]]
    }
}

proc unswap {insts masters} {
    foreach inst $insts master $masters {
        replace_cell [get_cells [$inst getName]] $master
    }
}

# A batch stands if neither worst slack nor total negative setup slack gets
# worse; one that fails is halved, its late half dropped, and tried again.
set keep [setting VT_SETUP_KEEP]
set floor $setup_before
set swapped 0
foreach threshold [list 400 250 150 100 70 50 35 25 $keep] {
    if {$threshold < $keep} continue
    set batch {}
    foreach inst [candidates] {
        set slack [setup_slack $inst]
        if {$slack > $threshold} { lappend batch [list $slack $inst] }
    }
    set batch [lmap item [lsort -real -decreasing -index 0 $batch] { lindex $item 1 }]
    while {[llength $batch]} {
        set masters [lmap inst $batch { [$inst getMaster] getName }]
        swap $batch
        if {[worst max] >= $floor - 0.05 && [total max] >= $tns_before - 0.05 && [worst min] >= $hold_before - 0.05} {
            incr swapped [llength $batch]
            break
        }
        unswap $batch $masters
        if {[llength $batch] < 8} break
        set batch [lrange $batch 0 [expr {[llength $batch] / 2 - 1}]]
    }
    puts [format "vt: above %5.1f ps, %6d swaps in all, setup %s ps" $threshold $swapped [worst max]]
}

# ----------------------------------------------------------------------------
# Bounds and list
# ----------------------------------------------------------------------------
set mix_after [vt_mix]
set handle [open $reports/vt_recovery.txt w]
puts $handle "tile_views  [setting TILE_VIEWS]"
foreach line [concat [vt_lines before $mix_before] [vt_lines after $mix_after]] { puts $handle $line }
puts $handle [format "setup_wns_ps  before %s after %s" $setup_before [worst max]]
puts $handle [format "setup_tns_ps  before %s after %s" $tns_before [total max]]
puts $handle [format "hold_wns_ps   before %s after %s" $hold_before [worst min]]
puts $handle "swaps       $swapped"
close $handle

set handle [open $swap_list w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $original [$inst getName]]} { puts $handle [list [$inst getName] $master] }
}
close $handle

set slvt [vt_share $mix_after SLVT]
set rvt  [vt_share $mix_after RVT]
puts [format "vt: SLVT %.1f %%, RVT %.1f %% after recovery" $slvt $rvt]
if {$slvt > [setting VT_SLVT_MAX] || $rvt < [setting VT_RVT_MIN]} {
    stage_fail [format "threshold mix misses its bounds: SLVT %.1f %% (at most %s), RVT %.1f %% (at least %s)" \
        $slvt [setting VT_SLVT_MAX] $rvt [setting VT_RVT_MIN]]
}
