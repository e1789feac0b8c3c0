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

# Flops of a chain from its head, with what feeds the head:
# {flops kind object head_net}
proc restitch::walk {tail} {
    set flops {}
    set net [$tail getNet]
    while {1} {
        lassign [source_of $net] kind object net
        if {$kind ne "flop"} break
        set flops [linsert $flops 0 $object]
        set net [[$object findITerm SI] getNet]
    }
    list $flops $kind $object $net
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

# Nearest first from a point among the items whose arrival lies at most
# rise above the last one taken, or else the latest, over items given as
# {x y arrival payload}. Returns the items in that order.
proc restitch::falling_order {items start last rise} {
    set order {}
    set here $start
    while {[llength $items]} {
        set best -1
        set best_distance -1
        set latest 0
        set index 0
        foreach item $items {
            set arrival [lindex $item 2]
            if {$arrival > [lindex $items $latest 2]} { set latest $index }
            if {$last eq "" || $arrival <= $last + $rise} {
                set length [distance $item $here]
                if {$best_distance < 0 || $length < $best_distance} {
                    set best $index
                    set best_distance $length
                }
            }
            incr index
        }
        if {$best < 0} { set best $latest }
        set item [lindex $items $best]
        set here [lrange $item 0 1]
        set last [lindex $item 2]
        lappend order $item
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
# Clock arrival and the tree above a leaf
# ----------------------------------------------------------------------------
# Arrivals are the timer's early arrivals at the fast corner, read once for
# every chain before any edit, so that the latches of one chain do not move
# the figures of the next.
proc restitch::output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc restitch::pin_arrival {inst pin} {
    set sta_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
    get_property $sta_pin arrival_min_rise
}

proc restitch::read_arrivals {flops} {
    variable arrival
    foreach inst $flops {
        dict set arrival [$inst getName] [pin_arrival $inst CLK]
        tree_path [clock_leaf $inst]
    }
}

# Clock cells from a leaf up to the root, each as {name output_arrival}
proc restitch::tree_path {leaf} {
    variable tree_paths
    if {[dict exists $tree_paths $leaf]} { return [dict get $tree_paths $leaf] }
    set block [ord::get_db_block]
    set path {}
    set inst [$block findInst $leaf]
    for {set depth 0} {$inst ne "NULL" && $depth < 64} {incr depth} {
        set output [output_of $inst]
        lappend path [list [$inst getName] [pin_arrival $inst [[$output getMTerm] getName]]]
        set input [$inst findITerm A]
        if {$input eq "NULL"} { set input [$inst findITerm CLK] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set driver [driver_of [$input getNet]]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
    }
    dict set tree_paths $leaf $path
    return $path
}

# Clock skew that a hop's hold check sees, in ps: the capture's arrival over
# the launch's, plus the derate on both unshared paths below the last
# common cell of the tree. Returns {skew rise level}, level 0 within a leaf,
# 1 for leaves on one parent, and so on.
proc restitch::hop_skew {launch capture derate} {
    variable arrival
    set launch_arrival [dict get $arrival [$launch getName]]
    set capture_arrival [dict get $arrival [$capture getName]]
    set rise [expr {$capture_arrival - $launch_arrival}]
    set capture_cells {}
    foreach cell [tree_path [clock_leaf $capture]] { dict set capture_cells [lindex $cell 0] [lindex $cell 1] }
    set common 0.0
    set level 0
    foreach cell [tree_path [clock_leaf $launch]] {
        if {[dict exists $capture_cells [lindex $cell 0]]} {
            set common [lindex $cell 1]
            break
        }
        incr level
    }
    set unshared [expr {$launch_arrival + $capture_arrival - 2 * $common}]
    list [expr {$rise + $derate * $unshared}] $rise $level
}

# ----------------------------------------------------------------------------
# Leaves in the order of the tree
# ----------------------------------------------------------------------------
# Depth first from the root, so that the chain leaves a branch only once it
# has taken every leaf of the chain below it, and most changes of leaf pass
# between leaves of one parent, where the unshared clock path is a leaf
# cell alone. Leaves on one parent go nearest first among those whose mean
# arrival rises by at most the rise option over the last leaf's, branches
# nearest first from where the chain stands.
proc restitch::tree_order {by_leaf start} {
    variable arrival
    variable tree_children {}
    variable tree_mean {}
    variable tree_place {}
    variable tree_leaves $by_leaf
    set roots {}
    dict for {leaf units} $by_leaf {
        set sum_x 0
        set sum_y 0
        set sum_arrival 0.0
        set count 0
        foreach unit $units {
            foreach inst $unit {
                lassign [centre $inst] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                set sum_arrival [expr {$sum_arrival + [dict get $arrival [$inst getName]]}]
                incr count
            }
        }
        dict set tree_mean $leaf [expr {$sum_arrival / $count}]
        set names [lmap cell [tree_path $leaf] { lindex $cell 0 }]
        if {![llength $names]} { set names [list $leaf] }
        set child ""
        foreach name $names {
            dict lappend tree_place $name [list $sum_x $sum_y $count]
            if {$child ne "" && ![dict exists $tree_children $name]} { dict set tree_children $name {} }
            if {$child ne "" && [lsearch -exact [dict get $tree_children $name] $child] < 0} {
                dict lappend tree_children $name $child
            }
            set child $name
        }
        if {[lsearch -exact $roots $child] < 0} { lappend roots $child }
    }
    variable tree_here $start
    variable tree_visited {}
    variable tree_last ""
    foreach root [nearest_branches $roots] { visit_branch $root }
    return $tree_visited
}

proc restitch::branch_centre {name} {
    variable tree_place
    set sum_x 0
    set sum_y 0
    set count 0
    foreach item [dict get $tree_place $name] {
        lassign $item x y n
        incr sum_x $x
        incr sum_y $y
        incr count $n
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc restitch::nearest_branches {names} {
    variable tree_here
    set items [lmap name $names { list {*}[branch_centre $name] $name }]
    nearest_order $items $tree_here
}

proc restitch::visit_branch {name} {
    variable tree_children
    variable tree_leaves
    variable tree_mean
    variable tree_here
    variable tree_visited
    variable tree_last
    if {[dict exists $tree_leaves $name]} {
        lappend tree_visited $name
        set tree_here [branch_centre $name]
        set tree_last [dict get $tree_mean $name]
    }
    if {![dict exists $tree_children $name]} return
    set leaves {}
    set branches {}
    foreach child [dict get $tree_children $name] {
        if {[dict exists $tree_children $child]} {
            lappend branches $child
        } else {
            lappend leaves [list [dict get $tree_mean $child] $child]
        }
    }
    variable options
    set items [lmap item $leaves { list {*}[branch_centre [lindex $item 1]] {*}$item }]
    foreach item [falling_order $items $tree_here $tree_last [dict get $options rise]] {
        lassign $item x y tree_last leaf
        lappend tree_visited $leaf
        set tree_here [list $x $y]
    }
    # The branches are ordered one at a time, since each visit moves the
    # point that the next is measured from.
    while {[llength $branches]} {
        set next [lindex [nearest_branches $branches] 0]
        set branches [lsearch -all -inline -not -exact $branches $next]
        visit_branch $next
    }
}

# ----------------------------------------------------------------------------
# Hops of the tree order
# ----------------------------------------------------------------------------
# A hop takes a lockup latch only where it changes leaf and its clock skew,
# the derate on the unshared paths included, exceeds the skew option, and
# none where it is longer than span. Returns {latch case} and counts the
# hop for the report.
proc restitch::tree_hop {label previous_leaf launch capture place span} {
    variable hop_stats
    variable options
    set skew [dict get $options skew]
    set latch 0
    set case ""
    set value ""
    if {$previous_leaf eq ""} {
        set relation "port"
    } elseif {$previous_leaf eq "tile"} {
        set relation "block"
        set case "block"
    } else {
        lassign [hop_skew $launch $capture [dict get $options derate]] value rise level
        set relation [lindex {"same leaf" "one parent" "two levels up" "three levels up" "further up"} [expr {min($level, 4)}]]
        if {$level > 0 && $value > $skew} { set case [expr {$rise > $skew ? "rise" : "unshared"}] }
    }
    if {$case ne "" && [distance [centre $capture] $place] > $span} {
        set case "long"
    } elseif {$case ne ""} {
        set latch 1
    }

    set key [list $label $relation]
    if {![dict exists $hop_stats $key]} { dict set hop_stats $key {hops 0 block 0 rise 0 unshared 0 long 0 worst ""} }
    set stats [dict get $hop_stats $key]
    dict incr stats hops
    if {$case ne ""} { dict incr stats $case }
    set worst [dict get $stats worst]
    if {!$latch && $value ne "" && ($worst eq "" || $value > $worst)} { dict set stats worst $value }
    dict set hop_stats $key $stats
    list $latch $case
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
# launching side's clock goes wherever the chain leaves a hardened block,
# and wherever it changes leaf (order bands) or its skew calls for one
# (order tree). A hop longer than span_dbu gets none: its wire covers the
# skew at FF, and behind a latch it would have half a core period in the
# flow's at-speed timing. Returns one line for the report.
proc restitch::chain {label port band span} {
    variable options
    set order [dict get $options order]
    set block [ord::get_db_block]
    lassign [port_buffer $port] buffer path_nets path_pins
    set tail [$buffer findITerm A]

    lassign [walk $tail] flops kind object head_net
    if {![llength $flops]} { return "" }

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
    if {$order eq "tree"} {
        set leaf_order [tree_order $by_leaf $place]
    } else {
        set leaf_order [serpentine $by_leaf $place $band]
    }
    foreach leaf $leaf_order {
        set unit_items {}
        foreach unit [dict get $by_leaf $leaf] { lappend unit_items [list {*}[centre [lindex $unit 0]] $unit] }
        set units [nearest_order $unit_items $place]
        if {$order eq "tree"} {
            lassign [tree_hop $label $previous_leaf [lindex $ordered end] [lindex $units 0 0] $place $span] latch case
            if {$previous_leaf ne "" && $previous_leaf ne "tile" && $previous_leaf ne $leaf} { incr after }
            if {$latch} {
                set net [lockup $net $clock_net $place]
                incr latches
            } elseif {$case eq "long"} {
                incr long_hops
            }
        } elseif {$previous_leaf ne "" && $previous_leaf ne $leaf} {
            if {$previous_leaf ne "tile"} { incr after }
            if {[distance [centre [lindex $units 0 0]] $place] <= $span} {
                set net [lockup $net $clock_net $place]
                incr latches
            } else {
                incr long_hops
            }
        }
        set first 1
        foreach unit $units {
            foreach inst $unit {
                if {$order eq "tree" && !$first} { tree_hop $label $leaf [lindex $ordered end] $inst $place $span }
                set first 0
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
# ports: the scan output ports; band and span in um. Options: order bands
# (the default) takes the leaves in bands with a latch at every change of
# leaf; order tree takes them in the order of the clock tree, letting the
# mean arrival rise by at most rise ps from one leaf to the next on a
# parent, with a latch where a hop's skew exceeds skew ps, derate being the
# derate on each unshared clock path. Writes the report and returns the
# number of latches.
proc restitch::chains {ports latch_cell band span report {settings {}}} {
    variable options [dict merge {order bands rise 0 skew 0 derate 0} $settings]
    set order [dict get $options order]
    variable latch_master
    variable latch_count 0
    variable arrival {}
    variable tree_paths {}
    variable hop_stats {}
    set block [ord::get_db_block]
    set latch_master [[ord::get_db] findMaster $latch_cell]
    if {$latch_master eq "NULL"} { error "restitch: no cell $latch_cell" }
    if {$order ni {bands tree}} { error "restitch: no order $order" }
    set units [$block getDbUnitsPerMicron]

    if {$order eq "tree"} {
        foreach port $ports {
            lassign [port_buffer $port] buffer
            read_arrivals [lindex [walk [$buffer findITerm A]] 0]
        }
    }

    set handle [open $report w]
    puts $handle [format "%-12s %6s %7s %8s %8s %8s %8s %9s %9s" chain flops leaves changes "" latches "long" "hop um" ""]
    puts $handle [format "%-12s %6s %7s %8s %8s %8s %8s %9s %9s" "" "" "" before after "" hops before after]
    foreach port $ports {
        set line [chain $port $port [expr {$band * $units}] [expr {$span * $units}]]
        if {$line ne ""} { puts $handle $line }
    }

    # Hops by the clock relation of launch and capture
    if {$order eq "tree"} {
        puts $handle ""
        puts $handle [format "%-12s %-16s %6s %8s %6s %8s %6s %6s %8s" chain relation hops latches rise unshared block "long" "skew ps"]
        puts $handle [format "%-12s %-16s %6s %8s %6s %8s %6s %6s %8s" "" "" "" "" "" "" "" "" unlatched]
        foreach port $ports {
            foreach relation {port block "same leaf" "one parent" "two levels up" "three levels up" "further up"} {
                if {![dict exists $hop_stats [list $port $relation]]} continue
                set stats [dict get $hop_stats [list $port $relation]]
                set latched [expr {[dict get $stats block] + [dict get $stats rise] + [dict get $stats unshared]}]
                set worst [dict get $stats worst]
                set worst_text [expr {$worst eq "" ? "--" : [format %.1f $worst]}]
                puts $handle [format "%-12s %-16s %6d %8d %6d %8d %6d %6d %8s" $port $relation [dict get $stats hops] \
                    $latched [dict get $stats rise] [dict get $stats unshared] [dict get $stats block] \
                    [dict get $stats long] $worst_text]
            }
        }
    }
    close $handle
    puts "restitch: $latch_count lockup latches"
    return $latch_count
}
