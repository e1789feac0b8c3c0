# ============================================================================
# restitch.tcl -- scan chains restitched by clock leaf behind the tree
# ============================================================================

namespace eval restitch {}

proc restitch::driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc restitch::pin_key {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

proc restitch::is_scan_flop {inst} { expr {[[$inst getMaster] findMTerm SI] ne "NULL"} }

proc restitch::is_buffer {inst} {
    expr {[$inst findITerm A] ne "NULL" && [$inst findITerm Y] ne "NULL" && [llength [$inst getITerms]] <= 4}
}

proc restitch::centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc restitch::distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# ----------------------------------------------------------------------------
# Clock leaf of a register
# ----------------------------------------------------------------------------
# The leaf is the buffer or clock gate that drives the clock pin's net, or
# the port for a register straight on it.
proc restitch::clock_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { error "restitch: [$inst getName] has no clock" }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return [$net getName] }
    [$driver getInst] getName
}

# ----------------------------------------------------------------------------
# Chains as they stand
# ----------------------------------------------------------------------------
# Walking back from a scan input: {flop INST NET} for the flop ahead,
# {tile ITERM NET} for a hardened block's scan output, {port OBJECT NET}
# for the port or the port's input buffer, which stays. Repair buffers on
# the way are passed.
proc restitch::source_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [list port [lindex $bterms 0] $net] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { error "restitch: scan net [$net getName] has no driver" }
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} { return [list flop $inst $net] }
        if {[[$inst getMaster] getType] eq "BLOCK"} { return [list tile $driver $net] }
        if {![is_buffer $inst]} { error "restitch: scan net [$net getName] is driven by [$inst getName]" }
        set input [[$inst findITerm A] getNet]
        if {[llength [$input getBTerms]]} { return [list port $inst $net] }
        set net $input
    }
    error "restitch: scan net [$net getName] is behind more than 64 buffers"
}

# The buffer that drives a scan output port, or the first of the repeaters
# between the chain's last register and the port.
proc restitch::port_buffer {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} { error "restitch: no port $port" }
    set net [$bterm getNet]
    set path_nets {}
    set path_pins {}
    for {set depth 0} {$depth < 64} {incr depth} {
        lappend path_nets $net
        set driver [driver_of $net]
        if {$driver eq "NULL"} { error "restitch: $port has no driver" }
        set inst [$driver getInst]
        if {![is_buffer $inst]} { error "restitch: $port is driven by [$inst getName], not by a buffer" }
        set input [$inst findITerm A]
        set upstream [driver_of [$input getNet]]
        if {$upstream eq "NULL" || ![is_buffer [$upstream getInst]]} {
            return [list $inst $path_nets $path_pins]
        }
        lappend path_pins [pin_key $input]
        set net [$input getNet]
    }
    error "restitch: $port is more than 64 buffers from its chain"
}

# ----------------------------------------------------------------------------
# Synchronizer units
# ----------------------------------------------------------------------------
# A synchronizer's second stage stays right behind its first, with no latch
# between, so that no chain ends on a first stage and the first stage feeds
# nothing but the next flop.
proc restitch::units_of {flops} {
    set firsts {}
    foreach inst $flops {
        set name [$inst getName]
        if {[regexp {first_stage} $name]} { dict set firsts $name $inst }
    }
    set units {}
    foreach inst $flops {
        set name [$inst getName]
        if {[regexp {first_stage} $name]} continue
        if {[regexp {second_stage} $name]} {
            set first [regsub {second_stage} $name first_stage]
            if {![dict exists $firsts $first]} { error "restitch: $name has no first stage on its chain" }
            lappend units [list [dict get $firsts $first] $inst]
            dict unset firsts $first
        } else {
            lappend units [list $inst]
        }
    }
    if {[dict size $firsts]} { error "restitch: first stages without a second: [dict keys $firsts]" }
    return $units
}

# Nearest first from a point, over items given as {x y payload}
proc restitch::nearest_order {items start} {
    set order {}
    set here $start
    while {[llength $items]} {
        set best 0
        set best_distance -1
        set index 0
        foreach item $items {
            set length [distance $item $here]
            if {$best_distance < 0 || $length < $best_distance} {
                set best $index
                set best_distance $length
            }
            incr index
        }
        set item [lindex $items $best]
        set here [lrange $item 0 1]
        lappend order [lindex $item 2]
        set items [lreplace $items $best $best]
    }
    return $order
}

proc restitch::mean_place {units} {
    set sx 0
    set sy 0
    foreach unit $units {
        lassign [centre [lindex $unit 0]] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    list [expr {$sx / [llength $units]}] [expr {$sy / [llength $units]}]
}

# Leaves in bands of band_dbu, west to east and back, from the end nearest
# the chain's start. A greedy nearest-first order leaves a few long hops at
# its end, and a hop behind a lockup latch has only half a core period
# while the flow times the chains at speed.
proc restitch::serpentine {by_leaf start band} {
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

proc restitch::hop_length {insts} {
    set longest 0
    set previous ""
    foreach inst $insts {
        set place [centre $inst]
        if {$previous ne ""} { set longest [expr {max($longest, [distance $place $previous])}] }
        set previous $place
    }
    expr {$longest / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# ----------------------------------------------------------------------------
# Netlist edits
# ----------------------------------------------------------------------------
proc restitch::lockup {net clock_net place} {
    variable latch_master
    variable latch_count
    set block [ord::get_db_block]
    set name "scan_lockup_$latch_count"
    incr latch_count
    set inst [odb::dbInst_create $block $latch_master $name]
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    [$inst findITerm D] connect $net
    [$inst findITerm CLK] connect $clock_net
    set output [odb::dbNet_create $block "${name}_q"]
    [$inst findITerm Q] connect $output
    return $output
}

proc restitch::output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
        $iterm connect $net
    }
    return $net
}

# Repair buffers that fed scan inputs alone are left without loads.
proc restitch::prune {net} {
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

# ----------------------------------------------------------------------------
# One chain
# ----------------------------------------------------------------------------
# The chain keeps its registers and its ends, and takes the registers leaf
# by leaf, so that it changes clock leaf once a leaf. A lockup latch on the
# launching side's clock goes wherever the chain changes leaf or leaves a
# hardened block. A hop longer than span_dbu gets none: its wire covers the
# skew at FF, and behind a latch it would have half a core period in the
# flow's at-speed timing. Returns one line for the report.
proc restitch::chain {label port band span} {
    set block [ord::get_db_block]
    lassign [port_buffer $port] buffer path_nets path_pins
    set tail [$buffer findITerm A]

    set flops {}
    set net [$tail getNet]
    while {1} {
        lassign [source_of $net] kind object net
        if {$kind ne "flop"} break
        set flops [linsert $flops 0 $object]
        set net [[$object findITerm SI] getNet]
    }
    if {![llength $flops]} { return "" }
    set head_net $net

    set before 0
    set previous ""
    foreach inst $flops {
        set leaf [clock_leaf $inst]
        if {$previous ne "" && $leaf ne $previous} { incr before }
        set previous $leaf
    }
    set hop_before [hop_length $flops]

    set by_leaf {}
    foreach unit [units_of $flops] {
        dict lappend by_leaf [clock_leaf [lindex $unit 0]] $unit
    }

    # Start at the block pin, port or input buffer that feeds the chain
    if {$kind eq "tile"} {
        set place [centre $object]
        set clock_net [[[$object getInst] findITerm clk] getNet]
        set previous_leaf "tile"
    } elseif {[string match *dbInst $object]} {
        set place [centre $object]
        set clock_net NULL
        set previous_leaf ""
    } else {
        set box [[lindex [$object getBPins] 0] getBBox]
        set place [list [$box xMin] [$box yMin]]
        set clock_net NULL
        set previous_leaf ""
    }

    # Repair before the tree may have hung functional loads on the old last
    # register's output behind the port buffer. They move to a buffer of
    # their own on that register, so that only the port follows the new end.
    set loads {}
    foreach path_net $path_nets {
        foreach iterm [$path_net getITerms] {
            if {[$iterm isInputSignal] && [lsearch -exact $path_pins [pin_key $iterm]] < 0} { lappend loads $iterm }
        }
    }
    if {[llength $loads]} {
        set name [regsub -all {[^A-Za-z0-9]+} $port _]
        set keep [odb::dbInst_create $block [$buffer getMaster] "${name}load_buffer"]
        $keep setLocation {*}[centre $buffer]
        $keep setPlacementStatus PLACED
        [$keep findITerm A] connect [$tail getNet]
        set keep_net [odb::dbNet_create $block "${name}load"]
        [$keep findITerm Y] connect $keep_net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $keep_net
        }
        puts "restitch: $port, [llength $loads] functional loads moved off the port buffer"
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
    foreach leaf [serpentine $by_leaf $place $band] {
        set unit_items {}
        foreach unit [dict get $by_leaf $leaf] { lappend unit_items [list {*}[centre [lindex $unit 0]] $unit] }
        set units [nearest_order $unit_items $place]
        if {$previous_leaf ne "" && $previous_leaf ne $leaf} {
            if {$previous_leaf ne "tile"} { incr after }
            if {[distance [centre [lindex $units 0 0]] $place] <= $span} {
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
        error "restitch: $port restitched [llength $ordered] of [llength $flops] flops"
    }

    # The port buffer moves beside the new last flop.
    $tail connect $net
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
    foreach old $old_nets { prune $old }
    format "%-12s %6d %7d %8d %8d %8d %8d %9.1f %9.1f" $label [llength $ordered] [dict size $by_leaf] \
        $before $after $latches $long_hops $hop_before [hop_length $ordered]
}

# ----------------------------------------------------------------------------
# Every chain of the block
# ----------------------------------------------------------------------------
# ports: the scan output ports; band and span in um. Writes the report and
# returns the number of latches.
proc restitch::chains {ports latch_cell band span report} {
    variable latch_master
    variable latch_count 0
    set block [ord::get_db_block]
    set latch_master [[ord::get_db] findMaster $latch_cell]
    if {$latch_master eq "NULL"} { error "restitch: no cell $latch_cell" }
    set units [$block getDbUnitsPerMicron]

    set handle [open $report w]
    puts $handle [format "%-12s %6s %7s %8s %8s %8s %8s %9s %9s" chain flops leaves changes "" latches "long" "hop um" ""]
    puts $handle [format "%-12s %6s %7s %8s %8s %8s %8s %9s %9s" "" "" "" before after "" hops before after]
    foreach port $ports {
        set line [chain $port $port [expr {$band * $units}] [expr {$span * $units}]]
        if {$line ne ""} { puts $handle $line }
    }
    close $handle
    puts "restitch: $latch_count lockup latches"
    return $latch_count
}
