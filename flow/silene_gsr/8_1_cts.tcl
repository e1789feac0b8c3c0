# ============================================================================
# 8_1_cts.tcl -- clock trunk, H-tree to the tiles, trees of the top
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clocks.tcl]

load_stage
set_dont_use [setting FLOW_DONT_USE]
set_routing_layers -signal [setting FLOW_ROUTING_LAYERS] -clock [setting CTS_CLOCK_LAYERS]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc micron {value} { expr {double($value) / $::dbu} }

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Sinks of clk
# ----------------------------------------------------------------------------
# Every sink leaves the port net: the tiles go onto the H-tree, the SRAMs
# and the top's registers and clock gates onto trees of their own.
set port_net [[$block findBTerm clk] getNet]
set tile_pins {}
set sram_pins {}
set top_pins  {}
foreach iterm [$port_net getITerms] {
    switch [[[$iterm getInst] getMaster] getName] {
        gsr_lane        { lappend tile_pins $iterm }
        fakeram_256x128 { lappend sram_pins $iterm }
        default         { lappend top_pins $iterm }
    }
}
if {[llength $tile_pins] != 16 || [llength $sram_pins] != 8} {
    stage_fail "clk reaches [llength $tile_pins] tiles and [llength $sram_pins] SRAMs, not 16 and 8"
}
foreach iterm [concat $tile_pins $sram_pins $top_pins] { $iterm disconnect }

# ----------------------------------------------------------------------------
# Buffers placed by hand
# ----------------------------------------------------------------------------
set placed_cells {}
set trunk_nets {}

# A buffer centred on x, just above y, fed by net input; returns its output
# net. Legalization later moves it to the nearest free sites.
proc clock_buffer {name cell x y input} {
    set master [$::db findMaster $cell]
    if {$master eq "NULL"} { stage_fail "no cell $cell" }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round(($x - [micron [$master getWidth]] / 2.0) * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $::block ${name}_y]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    lappend ::placed_cells $inst
    return $net
}

set trunk_cell [setting CTS_TRUNK_BUFFER]
set leaf_cell  [setting CTS_LEAF_BUFFER]

# ----------------------------------------------------------------------------
# H-tree geometry
# ----------------------------------------------------------------------------
# The tile clock pins stand on a 4 x 4 grid. The centre, half and quarter
# nodes fall in the channels between tile columns.
set columns {}
set rows {}
foreach iterm $tile_pins {
    lassign [pin_centre $iterm] x y
    lappend columns [format %.3f $x]
    lappend rows [format %.3f $y]
}
set columns [lsort -real -unique $columns]
set rows    [lsort -real -unique $rows]
if {[llength $columns] != 4 || [llength $rows] != 4} {
    stage_fail "tile clock pins are not on a 4 x 4 grid: x $columns, y $rows"
}
proc middle {values first} { expr {([lindex $values $first] + [lindex $values $first+1]) / 2.0} }

set centre_x [middle $columns 1]
set centre_y [middle $rows 1]

# ----------------------------------------------------------------------------
# Trunk from the west edge
# ----------------------------------------------------------------------------
# East along the band at the height of the clock pin, then north up the
# middle channel, with a repeater every CTS_TRUNK_STEP um.
lassign [pin_centre [lindex [[$block findBTerm clk] getBPins] 0]] port_x port_y
set core [$block getCoreArea]
set start_x [expr {[micron [$core xMin]] + 2.0}]
set step [setting CTS_TRUNK_STEP]
set run_east  [expr {$centre_x - $start_x}]
set run_north [expr {$centre_y - $port_y}]
set length [expr {$run_east + abs($run_north)}]
set count [expr {max(0, int(ceil($length / $step)) - 1)}]
set pitch [expr {$length / ($count + 1)}]

set net [clock_buffer clk_trunk_0 $trunk_cell $start_x $port_y $port_net]
lappend trunk_nets $net
for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$index * $pitch}]
    if {$along <= $run_east} {
        set x [expr {$start_x + $along}]
        set y $port_y
    } else {
        set x $centre_x
        set y [expr {$port_y + ($along - $run_east) * ($run_north < 0 ? -1 : 1)}]
    }
    set net [clock_buffer clk_trunk_$index $trunk_cell $x $y $net]
    lappend trunk_nets $net
}

# ----------------------------------------------------------------------------
# H-tree to the tile pins
# ----------------------------------------------------------------------------
set centre_net [clock_buffer clk_htree_centre $trunk_cell $centre_x $centre_y $net]
lappend trunk_nets $centre_net

foreach {half first} {west 0 east 2} {
    set half_x [middle $columns $first]
    set half_net [clock_buffer clk_htree_$half $trunk_cell $half_x $centre_y $centre_net]
    lappend trunk_nets $half_net
    foreach {quarter row} {south 0 north 2} {
        set quarter_y [middle $rows $row]
        set quarter_net [clock_buffer clk_htree_${half}_$quarter $trunk_cell $half_x $quarter_y $half_net]
        lappend trunk_nets $quarter_net
        # Each quarter node feeds the four tiles around it through a leaf
        # buffer below each pin, all at the same distance.
        foreach iterm $tile_pins {
            lassign [pin_centre $iterm] x y
            if {abs($x - $half_x) > 0.75 * ([lindex $columns 1] - [lindex $columns 0])} continue
            if {abs($y - $quarter_y) > 0.75 * ([lindex $rows 1] - [lindex $rows 0])} continue
            set lane [regsub -all {[^0-9]} [[$iterm getInst] getName] ""]
            set leaf_net [clock_buffer clk_leaf_$lane $leaf_cell $x [expr {$y - [setting CTS_LEAF_OFFSET]}] $quarter_net]
            $iterm connect $leaf_net
        }
    }
}
foreach iterm $tile_pins {
    if {[$iterm getNet] eq "NULL"} { stage_fail "[[$iterm getInst] getName] got no leaf of the H-tree" }
}

# ----------------------------------------------------------------------------
# SRAM branch
# ----------------------------------------------------------------------------
# The SRAMs hang on a branch of their own from the centre: west and east
# along the middle of tile row 1, with a repeater in each channel, to a node
# in each SRAM gap, which feeds the two halves of its column.
set sram_root [clock_buffer clk_sram_root $trunk_cell $centre_x [expr {$centre_y + 2.0}] $centre_net]
lappend trunk_nets $sram_root
set sram_rows {}
foreach iterm $sram_pins {
    lassign [pin_centre $iterm] x y
    lappend sram_rows [format %.3f $y]
}
set sram_rows [lsort -real -unique $sram_rows]
if {[llength $sram_rows] != 4} { stage_fail "SRAM clock pins are not in four rows: $sram_rows" }
set gap [setting CTS_SRAM_PIN_OFFSET]
foreach {side first} {west 0 east 2} {
    set side_pins {}
    foreach iterm $sram_pins {
        lassign [pin_centre $iterm] x y
        if {($side eq "west") == ($x < $centre_x)} { lappend side_pins $iterm }
    }
    lassign [pin_centre [lindex $side_pins 0]] pin_x
    set column_x [expr {$side eq "west" ? $pin_x + $gap : $pin_x - $gap}]
    set net [clock_buffer clk_sram_${side}_channel $trunk_cell [middle $columns $first] [expr {$centre_y + 2.0}] $sram_root]
    lappend trunk_nets $net
    set column_net [clock_buffer clk_sram_$side $trunk_cell $column_x [middle $sram_rows 1] $net]
    lappend trunk_nets $column_net
    foreach {half row} {south 0 north 2} {
        set half_y [middle $sram_rows $row]
        set half_net [clock_buffer clk_sram_${side}_$half $trunk_cell $column_x $half_y $column_net]
        lappend trunk_nets $half_net
        foreach iterm $side_pins {
            lassign [pin_centre $iterm] x y
            if {abs($y - $half_y) < 0.75 * ([lindex $sram_rows 1] - [lindex $sram_rows 0])} { $iterm connect $half_net }
        }
    }
}
foreach iterm $sram_pins {
    if {[$iterm getNet] eq "NULL"} { stage_fail "[[$iterm getInst] getName] got no SRAM branch" }
}

# ----------------------------------------------------------------------------
# Root of the top's registers
# ----------------------------------------------------------------------------
set top_net [clock_buffer clk_top_root $trunk_cell $centre_x [expr {$centre_y - 2.0}] $centre_net]
foreach iterm $top_pins { $iterm connect $top_net }

global_connect
detailed_placement
foreach inst $placed_cells { $inst setPlacementStatus FIRM }

# ----------------------------------------------------------------------------
# Trunk routing rule
# ----------------------------------------------------------------------------
# Trunk and H-tree nets are routed at twice the width and spacing. Clock
# nets keep to the upper layers that CTS_CLOCK_LAYERS names, and over the
# tiles only M6 and M7 are free.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets [lsort -unique $trunk_nets]
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# ----------------------------------------------------------------------------
# Trees of the top
# ----------------------------------------------------------------------------
# For the tree builder alone, clk starts at the root buffer at the centre,
# so that it builds one tree over the top's registers and clock gates, with
# the gated branches balanced, and leaves the trunk as it stands. The
# constraints are read again afterwards.
create_clock -name clk -period [get_property [get_clocks clk] period] [get_pins clk_top_root/Y]
set tree_args [setting CTS_TREE_ARGS none]
if {$tree_args eq "none"} { set tree_args {} }
clock_tree_synthesis -apply_ndr none {*}$tree_args
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------
# The top's registers are balanced to the tile registers: the tile pins'
# arrival plus the tile's own insertion delay, from its Liberty view. The
# SRAMs come CTS_SRAM_LEAD ps earlier, for hold into their inputs at FF.
set slow [lindex [scene_names] 0]
set sinks [clock_sinks]
set insertion [liberty_insertion [setting TILE_LIB]]
proc tile_target {} {
    lassign [arrival_spread [dict get $::sinks tiles] clk $::slow] count low mean high
    expr {$mean + $::insertion}
}
proc mean_of {kind} {
    lassign [arrival_spread [dict get $::sinks $kind] clk $::slow] count low mean high
    return $mean
}

# A delay buffer is taken out by hand: remove_buffers with a name that
# matches nothing would strip every buffer of the design.
proc take_out {name} {
    set inst [$::block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Delay buffers go ahead of each load pin, one round at a time, until the
# next round would not bring the arrival nearer. Each stands by its load,
# so that it drives a short wire.
set delay_cell [setting CTS_DELAY_BUFFER]
set chain_count 0
proc balance {label loads kind lead} {
    set error [expr {[mean_of $kind] - ([tile_target] - $lead)}]
    for {set round 1} {$round <= 60} {incr round} {
        set added {}
        foreach load $loads {
            lassign [pin_centre [[$::block findInst [lindex [split $load /] 0]] findITerm A]] x y
            set buffer [insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins $load] \
                -location [list $x [expr {$y + 0.3}]] -buffer_name clk_delay_$label -net_name clk_delay_${label}_net]
            lappend added [expr {[catch {$buffer getName} name] ? [get_full_name $buffer] : $name}]
        }
        estimate_parasitics -placement
        set next [expr {[mean_of $kind] - ([tile_target] - $lead)}]
        puts [format "cts: delay round %d before %s, off by %.1f ps" $round $loads $next]
        if {abs($next) >= abs($error)} {
            foreach name $added { take_out $name }
            estimate_parasitics -placement
            break
        }
        set error $next
        incr ::chain_count [llength $added]
    }
    return $error
}

set lead [setting CTS_SRAM_LEAD]
set top_error [expr {[mean_of registers] - [tile_target]}]
if {$top_error < 0} {
    set top_error [balance top clk_top_root/A registers 0]
} else {
    set top_error [balance tiles {clk_htree_west/A clk_htree_east/A} registers 0]
}
set sram_error [expr {[mean_of srams] - ([tile_target] - $lead)}]
if {$sram_error < 0} {
    set sram_error [balance sram clk_sram_root/A srams $lead]
}
if {abs($sram_error) > [setting CTS_BALANCE_LIMIT] || abs($top_error) > [setting CTS_BALANCE_LIMIT]} {
    stage_fail [format "balance missed: registers off by %.1f ps, SRAMs by %.1f ps" $top_error $sram_error]
}
puts [format "cts: tile insertion %.1f ps, %d delay buffers, registers off by %.1f ps, SRAMs by %.1f ps" \
    $insertion $chain_count $top_error $sram_error]

detailed_placement
if {[catch {check_placement -verbose} result]} { stage_fail "placement is not legal after the tree: $result" }

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set reports [setting FLOW_REPORTS]
report_clock_arrivals $reports/cts_arrivals.txt $sinks
set handle [open $reports/cts_balance.txt w]
puts $handle [format "tile_insertion_ps   %.1f" $insertion]
puts $handle [format "delay_buffers       %d" $chain_count]
puts $handle [format "registers_off_ps    %.1f" $top_error]
puts $handle [format "srams_off_ps        %.1f" $sram_error]
puts $handle "tile_views          [setting TILE_VIEWS]"
close $handle
report_clock_skew > $reports/cts_skew.txt
report_worst_slack -max > $reports/cts_slack.txt
report_worst_slack -min >> $reports/cts_slack.txt

save_stage
