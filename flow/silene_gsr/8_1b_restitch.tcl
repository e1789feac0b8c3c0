# ============================================================================
# 8_1b_restitch.tcl -- top scan chains restitched by clock leaf
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage

set block [ord::get_db_block]
set db    [ord::get_db]
set latch_cell [setting SCAN_LOCKUP_CELL DLLx1_ASAP7_75t_R]
set latch_master [$db findMaster $latch_cell]
if {$latch_master eq "NULL"} { stage_fail "no cell $latch_cell" }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc pin_key {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc is_scan_flop {inst} { regexp {^SDFH} [[$inst getMaster] getName] }

proc is_buffer {inst} {
    expr {[$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL" && [llength [$inst getITerms]] <= 4}
}

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Clock leaf of a register
# ----------------------------------------------------------------------------
# The leaf is the buffer or clock gate that drives the clock pin's net, or
# the port for a register straight on it.
proc clock_leaf {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { stage_fail "[[$iterm getInst] getName] has no clock" }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [$net getName] }
    [$driver getInst] getName
}

# ----------------------------------------------------------------------------
# Chains as they stand
# ----------------------------------------------------------------------------
# Each chain is read back from its port buffer to the tile pin or port that
# feeds its top share, through any repair buffers on the way.
proc source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [list port [lindex $bterms 0] $net] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { stage_fail "scan net [$net getName] has no driver" }
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} { return [list flop $inst $net] }
        if {[[$inst getMaster] getType] eq "BLOCK"} { return [list tile $driver $net] }
        if {![is_buffer $inst]} { stage_fail "scan net [$net getName] is driven by [$inst getName]" }
        set net [[$inst findITerm A] getNet]
    }
    stage_fail "scan net [$net getName] is behind more than 64 buffers"
}

set chains {}
for {set chain 0} {$chain < 9} {incr chain} {
    set buffer [$block findInst scan_out_${chain}_buffer]
    if {$buffer eq "NULL"} { stage_fail "no port buffer for chain $chain" }
    set tail [$buffer findITerm A]
    set flops {}
    set net [$tail getNet]
    while {1} {
        lassign [source_of $net] kind object net
        if {$kind ne "flop"} break
        set flops [linsert $flops 0 $object]
        set net [[$object findITerm SI] getNet]
    }
    dict set chains $chain [list $kind $object $net $tail $flops]
}

# ----------------------------------------------------------------------------
# Synchronizer units
# ----------------------------------------------------------------------------
# A synchronizer's second stage stays right behind its first, with no latch
# between, so that the first stage feeds nothing but the next flop.
proc units_of {flops} {
    set units {}
    set pending {}
    foreach inst $flops {
        set name [$inst getName]
        if {[regexp {second_stage} $name]} {
            set first [regsub {second_stage} $name first_stage]
            if {![dict exists $pending $first]} { stage_fail "$name is not stitched behind $first" }
            lappend units [list [dict get $pending $first] $inst]
            dict unset pending $first
        } elseif {[regexp {first_stage} $name]} {
            dict set pending $name $inst
        } else {
            lappend units [list $inst]
        }
    }
    if {[dict size $pending]} { stage_fail "first stages without a second: [dict keys $pending]" }
    return $units
}

# Nearest first from a point, over items given as {x y payload}
proc nearest_order {items start} {
    set order {}
    lassign $start x y
    while {[llength $items]} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set item [lindex $items $best]
        lassign $item x y
        lappend order [lindex $item 2]
        set items [lreplace $items $best $best]
    }
    return $order
}

proc mean_place {units} {
    set sx 0
    set sy 0
    foreach unit $units {
        lassign [centre [lindex $unit 0]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {$sx / [llength $units]}] [expr {$sy / [llength $units]}]
}

# Leaves in bands of SCAN_RESTITCH_BAND um, west to east and back, from the
# end nearest the chain's start. A greedy nearest-first order leaves a few
# long hops at its end, and a hop behind a lockup latch has only half a
# core period while the flow times the chains at speed.
proc serpentine {by_leaf start} {
    set band [expr {[setting SCAN_RESTITCH_BAND 30] * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set rows {}
    set lowest ""
    set highest ""
    dict for {leaf units} $by_leaf {
        lassign [mean_place $units] x y
        set row [expr {int($y / $band)}]
        dict lappend rows $row [list $x $leaf]
        if {$lowest eq "" || $row < $lowest} { set lowest $row }
        if {$highest eq "" || $row > $highest} { set highest $row }
    }
    lassign $start x y
    set row_order [lsort -integer [dict keys $rows]]
    if {abs($y / $band - $highest) < abs($y / $band - $lowest)} { set row_order [lreverse $row_order] }
    set first [dict get $rows [lindex $row_order 0]]
    set west [tcl::mathfunc::min {*}[lmap item $first { lindex $item 0 }]]
    set east [tcl::mathfunc::max {*}[lmap item $first { lindex $item 0 }]]
    set eastward [expr {abs($x - $west) <= abs($x - $east)}]
    set order {}
    foreach row $row_order {
        set items [lsort -real -index 0 [dict get $rows $row]]
        if {!$eastward} { set items [lreverse $items] }
        foreach item $items { lappend order [lindex $item 1] }
        set eastward [expr {!$eastward}]
    }
    return $order
}

proc hop_length {insts} {
    set longest 0
    set previous ""
    foreach inst $insts {
        set place [centre $inst]
        if {$previous ne ""} {
            set length [expr {abs([lindex $place 0] - [lindex $previous 0]) + abs([lindex $place 1] - [lindex $previous 1])}]
            if {$length > $longest} { set longest $length }
        }
        set previous $place
    }
    expr {$longest / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# ----------------------------------------------------------------------------
# Restitch
# ----------------------------------------------------------------------------
# Each chain keeps its flops and takes them leaf by leaf, so that it changes
# clock leaf once a leaf. A lockup latch on the launching side's clock goes
# wherever the chain changes leaf or leaves a tile. A hop longer than
# SCAN_LOCKUP_SPAN um gets none: its wire covers the skew at FF, and behind
# a latch it would have half a core period in the flow's at-speed timing.
set span [expr {[setting SCAN_LOCKUP_SPAN 150] * [$block getDbUnitsPerMicron]}]
set latch_count 0
proc lockup {net clock_net place} {
    set name "scan_lockup_$::latch_count"
    incr ::latch_count
    set inst [odb::dbInst_create $::block $::latch_master $name]
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    [$inst findITerm D] connect $net
    [$inst findITerm CLK] connect $clock_net
    set output [odb::dbNet_create $::block "${name}_q"]
    [$inst findITerm Q] connect $output
    return $output
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

# Repair buffers that fed scan inputs alone are left without loads.
proc prune {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads} return
        set driver [driver_of $net]
        if {$driver eq "NULL"} return
        set inst [$driver getInst]
        if {[is_scan_flop $inst] || ![is_buffer $inst]} return
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

set report [open [setting FLOW_REPORTS]/restitch.txt w]
puts $report [format "%-6s %6s %7s %8s %8s %8s %8s %9s %9s" chain flops leaves changes "" latches "long" "hop um" ""]
puts $report [format "%-6s %6s %7s %8s %8s %8s %8s %9s %9s" "" "" "" before after "" hops before after]
dict for {chain entry} $chains {
    lassign $entry kind object head_net tail flops
    if {![llength $flops]} continue

    # Leaf changes as stitched
    set before 0
    set previous ""
    foreach inst $flops {
        set leaf [clock_leaf [$inst findITerm CLK]]
        if {$previous ne "" && $leaf ne $previous} { incr before }
        set previous $leaf
    }
    set hop_before [hop_length $flops]

    set by_leaf {}
    foreach unit [units_of $flops] {
        dict lappend by_leaf [clock_leaf [[lindex $unit 0] findITerm CLK]] $unit
    }

    # Start at the tile pin or port that feeds the share
    if {$kind eq "tile"} {
        set place [centre $object]
        set clock_net [[[$object getInst] findITerm clk] getNet]
        set previous_leaf "tile"
    } else {
        set box [[lindex [$object getBPins] 0] getBBox]
        set place [list [$box xMin] [$box yMin]]
        set clock_net NULL
        set previous_leaf ""
    }

    # Repair before the tree may have hung functional loads on the port
    # buffer's output, or on the repeaters between it and the port. They
    # move to a buffer of their own on the old last flop, so that only the
    # port follows the chain's new end.
    set buffer [$tail getInst]
    set path_nets {}
    set path_pins {}
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    for {set depth 0} {1} {incr depth} {
        if {$depth >= 64} { stage_fail "scan_out\[$chain\] is more than 64 buffers from its port buffer" }
        lappend path_nets $net
        set driver [driver_of $net]
        if {$driver eq "NULL"} { stage_fail "scan_out\[$chain\] has no driver" }
        set inst [$driver getInst]
        if {[$inst getName] eq [$buffer getName]} break
        if {![is_buffer $inst]} { stage_fail "scan_out\[$chain\] is driven by [$inst getName]" }
        lappend path_pins [pin_key [$inst findITerm A]]
        set net [[$inst findITerm A] getNet]
    }
    set loads {}
    foreach net $path_nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [lsearch -exact $path_pins [pin_key $iterm]] < 0} { lappend loads $iterm }
        }
    }
    if {[llength $loads]} {
        set keep [odb::dbInst_create $block [$buffer getMaster] "scan_out_${chain}_load_buffer"]
        $keep setLocation {*}[centre $buffer]
        $keep setPlacementStatus PLACED
        [$keep findITerm A] connect [$tail getNet]
        set keep_net [odb::dbNet_create $block "scan_out_${chain}_load"]
        [$keep findITerm Y] connect $keep_net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $keep_net
        }
        puts "restitch: chain $chain, [llength $loads] functional loads moved off the port buffer"
    }

    # Take the old scan wiring off
    set old_nets [list [$tail getNet]]
    $tail disconnect
    foreach inst $flops {
        set iterm [$inst findITerm SI]
        lappend old_nets [$iterm getNet]
        $iterm disconnect
    }

    set net $head_net
    set latches 0
    set long_hops 0
    set after 0
    set ordered {}
    foreach leaf [serpentine $by_leaf $place] {
        set unit_items {}
        foreach unit [dict get $by_leaf $leaf] { lappend unit_items [list {*}[centre [lindex $unit 0]] $unit] }
        set units [nearest_order $unit_items $place]
        if {$previous_leaf ne "" && $previous_leaf ne $leaf} {
            if {$previous_leaf ne "tile"} { incr after }
            lassign [centre [lindex $units 0 0]] x y
            if {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]) <= $span} {
                set net [lockup $net $clock_net $place]
                incr latches
            } else {
                incr long_hops
            }
        }
        foreach unit $units {
            foreach inst $unit {
                [$inst findITerm SI] connect $net
                set net [output_net $inst]
                set clock_net [[$inst findITerm CLK] getNet]
                set place [centre $inst]
                lappend ordered $inst
            }
        }
        set previous_leaf $leaf
    }
    if {[llength $ordered] != [llength $flops]} {
        stage_fail "chain $chain restitched [llength $ordered] of [llength $flops] flops"
    }

    # The port buffer moves beside the new last flop.
    $tail connect $net
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    foreach old $old_nets { prune $old }
    puts $report [format "%-6d %6d %7d %8d %8d %8d %8d %9.1f %9.1f" $chain [llength $ordered] [dict size $by_leaf] \
        $before $after $latches $long_hops $hop_before [hop_length $ordered]]
}
close $report
puts "restitch: $latch_count lockup latches"

detailed_placement
if {[catch {check_placement -verbose} result]} { stage_fail "placement is not legal after the restitch: $result" }
save_stage
