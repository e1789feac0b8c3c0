# ============================================================================
# 8_1_cts.tcl -- clock trunk, H-tree to the tiles, trees of the top
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clocks.tcl]

load_stage
# The tree is built and balanced on the tiles' real clock pins.
if {[llength [tile_clock_pins]]} { unset_clock_latency [tile_clock_pins] }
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

proc centre_of {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [pin_centre $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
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

# A leg of the hand-built tree, first along x and then along y, with
# repeaters at equal steps of at most CTS_LEG_STEP um; returns the net at
# its far end. Mirrored legs have equal lengths, so they get the same
# repeaters at mirrored points.
set leg_step [setting CTS_LEG_STEP]
proc clock_leg {name cell x0 y0 x1 y1 input} {
    set run_x [expr {$x1 - $x0}]
    set run_y [expr {$y1 - $y0}]
    set length [expr {abs($run_x) + abs($run_y)}]
    set count [expr {max(0, int(ceil($length / $::leg_step - 1e-6)) - 1)}]
    set net $input
    for {set index 1} {$index <= $count} {incr index} {
        set along [expr {$length * $index / ($count + 1)}]
        if {$along <= abs($run_x)} {
            set x [expr {$x0 + ($run_x < 0 ? -$along : $along)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($run_y < 0 ? -1 : 1) * ($along - abs($run_x))}]
        }
        set net [clock_buffer ${name}_$index $cell $x $y $net]
    }
    return $net
}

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
# middle channel, with a repeater every CTS_LEG_STEP um at most.
lassign [pin_centre [lindex [[$block findBTerm clk] getBPins] 0]] port_x port_y
set core [$block getCoreArea]
set start_x [expr {[micron [$core xMin]] + 2.0}]
set step $leg_step
set run_east  [expr {$centre_x - $start_x}]
set run_north [expr {$centre_y - $port_y}]
set length [expr {$run_east + abs($run_north)}]
set count [expr {max(0, int(ceil($length / $step)) - 1)}]
set pitch [expr {$length / ($count + 1)}]

set net [clock_buffer clk_trunk_0 $trunk_cell $start_x $port_y $port_net]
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
}

# ----------------------------------------------------------------------------
# H-tree to the tile pins
# ----------------------------------------------------------------------------
set centre_net [clock_buffer clk_htree_centre $trunk_cell $centre_x $centre_y $net]

foreach {half first} {west 0 east 2} {
    set half_x [middle $columns $first]
    set leg [clock_leg clk_htree_${half}_leg $trunk_cell $centre_x $centre_y $half_x $centre_y $centre_net]
    set half_net [clock_buffer clk_htree_$half $trunk_cell $half_x $centre_y $leg]
    foreach {quarter row} {south 0 north 2} {
        set quarter_y [middle $rows $row]
        set leg [clock_leg clk_htree_${half}_${quarter}_leg $trunk_cell $half_x $centre_y $half_x $quarter_y $half_net]
        set quarter_net [clock_buffer clk_htree_${half}_$quarter $trunk_cell $half_x $quarter_y $leg]
        # Each quarter node feeds a row node in the channel below each of its
        # two tile rows, and each row node the two tiles of its row through a
        # leaf buffer below each pin. One node driving all four leaves left
        # their inputs near 100 ps of slew at SS.
        foreach pin_row [lrange $rows $row [expr {$row + 1}]] {
            set row_y [expr {$pin_row - [setting CTS_LEAF_OFFSET]}]
            set row_name clk_htree_${half}_${quarter}_[lsearch $rows $pin_row]
            set leg [clock_leg ${row_name}_leg $trunk_cell $half_x $quarter_y $half_x $row_y $quarter_net]
            set row_net [clock_buffer $row_name $trunk_cell $half_x $row_y $leg]
            foreach iterm $tile_pins {
                lassign [pin_centre $iterm] x y
                if {abs($x - $half_x) > 0.75 * ([lindex $columns 1] - [lindex $columns 0])} continue
                if {abs($y - $pin_row) > 1.0} continue
                set lane [regsub -all {[^0-9]} [[$iterm getInst] getName] ""]
                set leg [clock_leg clk_leaf_${lane}_leg $trunk_cell $half_x $row_y $x $row_y $row_net]
                set leaf_net [clock_buffer clk_leaf_$lane $leaf_cell $x $row_y $leg]
                $iterm connect $leaf_net
            }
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
# along the channel below tile row 2, with a repeater at least every
# CTS_LEG_STEP um, to a node in each SRAM gap, which feeds the two halves
# of its column. Each half feeds its two SRAMs through a leaf buffer beside
# each clock pin. Without the channel repeaters and the leaves, the column
# nodes and SRAM pins saw 100 to 150 ps of slew at SS.
set branch_y [expr {[lindex $rows 2] - [setting CTS_LEAF_OFFSET] - 3.0}]
set sram_root [clock_buffer clk_sram_root $trunk_cell $centre_x $branch_y $centre_net]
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
    set run [expr {$column_x - $centre_x}]
    set count [expr {max(0, int(ceil(abs($run) / $leg_step)) - 1)}]
    set net $sram_root
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$centre_x + $run * $index / ($count + 1)}]
        set net [clock_buffer clk_sram_${side}_channel_$index $trunk_cell $x $branch_y $net]
    }
    set column_net [clock_buffer clk_sram_$side $trunk_cell $column_x [middle $sram_rows 1] $net]
    foreach {half row} {south 0 north 2} {
        set half_y [middle $sram_rows $row]
        set leg [clock_leg clk_sram_${side}_${half}_leg $trunk_cell $column_x [middle $sram_rows 1] $column_x $half_y $column_net]
        set half_net [clock_buffer clk_sram_${side}_$half $trunk_cell $column_x $half_y $leg]
        foreach iterm $side_pins {
            lassign [pin_centre $iterm] x y
            if {abs($y - $half_y) >= 0.75 * ([lindex $sram_rows 1] - [lindex $sram_rows 0])} continue
            set index [regsub -all {[^0-9]} [[$iterm getInst] getName] ""]
            $iterm connect [clock_buffer clk_sram_leaf_$index $leaf_cell $column_x $y $half_net]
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
set port_pattern "^([join $port_modules |])\\."
set port_pins {}
foreach iterm $top_pins {
    if {[regexp $port_pattern [[$iterm getInst] getName]]} {
        lappend port_pins $iterm
    } else {
        $iterm connect $top_net
    }
}

# ----------------------------------------------------------------------------
# Port register branch
# ----------------------------------------------------------------------------
# The stream slices hold the port registers, whose clock the port budgets
# count from the mean register arrival, at every corner. Their clock gates
# and registers leave the top's tree for a tree of their own, which the
# tree builder balances within itself, and which joins the root of the
# top's tree once that tree is built. The whole branch is then delayed to
# the registers' mean.
set port_in [odb::dbNet_create $block clk_port_root_in]
$port_in setSigType CLOCK
set port_root_net [clock_buffer clk_port_root $trunk_cell $centre_x [expr {$centre_y - 4.0}] $port_in]
lassign [centre_of $port_pins] port_x port_y
set leg [clock_leg clk_port_drop $trunk_cell $centre_x [expr {$centre_y - 4.0}] $port_x $port_y $port_root_net]
set port_node_net [clock_buffer clk_port_node $trunk_cell $port_x $port_y $leg]
foreach iterm $port_pins { $iterm connect $port_node_net }

# ----------------------------------------------------------------------------
# Clock gate copies
# ----------------------------------------------------------------------------
# A clock gate whose registers run along the edge beside their pins, as in
# the stream skids, sits at the head of a deep subtree, and its clock comes
# about 400 ps ahead of the registers' mean, which is where the port budget
# of its enable counts from. Such a gate gets a copy for every
# CTS_GATE_SPAN um of its registers' width, each driving the registers of
# its stretch from their centre. A copy has the same clock, enable and test
# enable as the gate, so it gates the same cycles.
set gate_span [setting CTS_GATE_SPAN]
set copy_count 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[regexp $port_pattern [$inst getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { lappend sinks [list $iterm [lindex [pin_centre $iterm] 0]] }
    }
    if {[llength $sinks] < 2} continue
    set sinks [lsort -real -index 1 $sinks]
    set width [expr {[lindex $sinks end 1] - [lindex $sinks 0 1]}]
    set parts [expr {int(ceil($width / $gate_span))}]
    if {$parts < 2} continue
    set size [expr {int(ceil([llength $sinks] / double($parts)))}]
    for {set part 1} {$part < $parts} {incr part} {
        set members [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        if {![llength $members]} break
        set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$part"]
        foreach pin {CLK ENA SE} { [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet] }
        set net [odb::dbNet_create $block "[$gated getName]_copy$part"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        set sum_x 0.0
        set sum_y 0.0
        foreach entry $members {
            set iterm [lindex $entry 0]
            lassign [pin_centre $iterm] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            $iterm disconnect
            $iterm connect $net
        }
        set count [llength $members]
        $copy setLocation [expr {round($sum_x / $count * $dbu)}] [expr {round($sum_y / $count * $dbu)}]
        $copy setPlacementStatus PLACED
        incr copy_count
    }
    puts [format "cts: %s gates %d registers over %.0f um, %d parts" [$inst getName] [llength $sinks] $width $parts]
}
puts "cts: $copy_count clock gate copies"

global_connect
detailed_placement
foreach inst $placed_cells { $inst setPlacementStatus FIRM }

# ----------------------------------------------------------------------------
# Trunk routing
# ----------------------------------------------------------------------------
# Trunk and H-tree nets get no wide rule: the router wrote such a rule's
# every segment as a taper, at minimum width, while the estimates took the
# wide wire, and the slew repair below read these nets too fast. Clock nets
# keep to the upper layers that CTS_CLOCK_LAYERS names, and over the tiles
# only M6 and M7 are free.

# ----------------------------------------------------------------------------
# Trees of the top
# ----------------------------------------------------------------------------
# For the tree builder alone, clk starts at the root buffer at the centre,
# so that it builds one tree over the top's registers and clock gates, with
# the gated branches balanced, and leaves the trunk as it stands. A second
# run builds the port registers' tree from the port branch's node. The
# constraints are read again afterwards.
set period [get_property [get_clocks clk] period]
set slew_limit [sdc_clock_slew_limit]
create_clock -name clk -period $period [get_pins clk_top_root/Y]
set_max_transition -clock_path $slew_limit [get_clocks clk]
set tree_args [setting CTS_TREE_ARGS none]
if {$tree_args eq "none"} { set tree_args {} }
clock_tree_synthesis -apply_ndr none {*}$tree_args {*}[tool_options cts_tree]

# The port registers' tree, from the port branch's root alone. It takes no
# skew bound: bounded to 30 ps and built without regard to the data paths,
# it spread the slices over 82 ps at SS against 53 ps, and put three of
# them over sign-off's port register skew limit.
create_clock -name clk -period $period [get_pins clk_port_node/Y]
set_max_transition -clock_path $slew_limit [get_clocks clk]
clock_tree_synthesis -apply_ndr none {*}$tree_args

# The port branch joins the root of the top's tree.
set port_root [$block findInst clk_port_root]
[$port_root findITerm A] disconnect
odb::dbNet_destroy $port_in
[$port_root findITerm A] connect [[[$block findInst clk_top_root] findITerm Y] getNet]
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Registers that stream inputs reach through logic
# ----------------------------------------------------------------------------
# A register outside the slices that a stream input reaches through logic
# alone (the loss stream's counter u_pixio.port_left) has setup and hold
# counted from the port budgets' reference register, with the derate on
# both clock paths and no common path taken back. On the top's tree the
# counter sat behind three leaf buffers in a row, 57 ps before the port
# branch at SS and 30 ps after it at FF, so that hold cells for FF used up
# its setup at SS. Such registers join the port branch instead: a leaf
# buffer of their own beside the branch's nearest leaf that no clock gate
# drives, where the branch's delay cells make the clock later at SS and
# earlier at FF than on the top's tree. CTS_PORT_FED_INPUTS names the
# stream inputs; with none, the step is left out.
set fed_inputs [setting CTS_PORT_FED_INPUTS none]
set fed_count 0
if {$fed_inputs ne "none"} {
    set fed_ports [get_ports $fed_inputs]
    if {![llength $fed_ports]} { stage_fail "CTS_PORT_FED_INPUTS names no port: $fed_inputs" }
    set fed {}
    foreach path [find_timing_paths -from $fed_ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        if {[get_property $end is_port]} continue
        set cell [get_cells -of_objects $end]
        if {[regexp $port_pattern [get_full_name $cell]]} continue
        set inst [sta::sta_to_db_inst $cell]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} { stage_fail "[$inst getName] has no clock pin on a net" }
        dict set fed [$inst getName] $clock_pin
    }
    if {[dict size $fed]} {
        lassign [centre_of [dict values $fed]] fed_x fed_y
        # Leaves of the port branch that no clock gate drives
        set best ""
        set todo [list $port_node_net]
        while {[llength $todo]} {
            set net [lindex $todo 0]
            set todo [lrange $todo 1 end]
            set registers {}
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] ne "INPUT"} continue
                set master [[$iterm getInst] getMaster]
                if {[$master isBlock]} continue
                set name [$master getName]
                if {[string match BUF* $name] || [string match INV* $name]} {
                    lappend todo [[[$iterm getInst] findITerm Y] getNet]
                } elseif {![string match ICG* $name]} {
                    lappend registers $iterm
                }
            }
            if {![llength $registers] || $net eq $port_node_net} continue
            lassign [centre_of $registers] x y
            set distance [expr {abs($x - $fed_x) + abs($y - $fed_y)}]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance] }
        }
        if {$best eq ""} { stage_fail "the port branch has no leaf without a clock gate" }
        lassign $best leaf_net distance
        set leaf_driver ""
        foreach iterm [$leaf_net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set leaf_driver [$iterm getInst] }
        }
        if {$leaf_driver eq ""} { stage_fail "leaf [$leaf_net getName] has no driver" }
        set parent [[$leaf_driver findITerm A] getNet]
        set fed_net [clock_buffer clk_port_fed [setting CTS_LEAF_BUFFER] $fed_x [expr {$fed_y - 1.0}] $parent]
        set emptied {}
        dict for {name clock_pin} $fed {
            set old [$clock_pin getNet]
            $clock_pin disconnect
            $clock_pin connect $fed_net
            lappend emptied $old
            incr fed_count
        }
        # A buffer left without loads is taken out.
        foreach old [lsort -unique $emptied] {
            set loads 0
            foreach iterm [$old getITerms] { if {[$iterm getIoType] eq "INPUT"} { incr loads } }
            if {$loads} continue
            foreach iterm [$old getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    set inst [$iterm getInst]
                    foreach pin [$inst getITerms] { $pin disconnect }
                    odb::dbInst_destroy $inst
                }
            }
            odb::dbNet_destroy $old
        }
        puts [format "cts: %d registers fed by stream inputs moved to a port leaf beside %s, %.1f um away: %s" \
            $fed_count [$leaf_driver getName] $distance [lsort [dict keys $fed]]]
    } else {
        puts "cts: no register outside the slices is fed by a stream input"
    }
    read_constraints
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Slow edges in the clock network
# ----------------------------------------------------------------------------
# The tree builder aims at the limit at register pins, but some of its nets
# between cells, and the roots of gated subtrees, read up to 55 ps in the
# placement estimate, which extraction reads some 8 ps higher. In rounds,
# each net of the network whose loads see more than CTS_SLEW_MARGIN ps under
# the SDC's limit first gets the largest buffer as driver (the kit's large
# clock buffers share one input capacitance, so the stage ahead is
# unchanged). A net still over has its loads split in two along the longer
# side, each half behind a buffer at its centre, or, for a single load, a
# repeater half way.
set slew_target [expr {$slew_limit - [setting CTS_SLEW_MARGIN]}]
set size_target [expr {$slew_limit - [setting CTS_SIZE_MARGIN]}]
set split_cell [setting CTS_SPLIT_BUFFER]
set split_count 0
set sized_count 0

proc tree_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { lappend loads $iterm }
    }
    return $loads
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} { return $iterm }
    }
    return ""
}

proc sta_pin {iterm} {
    get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc worst_load_slew {net} {
    set worst 0.0
    foreach iterm [tree_loads $net] {
        set slew [get_property [sta_pin $iterm] slew_max]
        if {$slew > $worst} { set worst $slew }
    }
    return $worst
}

# Nets of clk from the port through buffers, inverters and clock gates, up
# to the registers, tiles and SRAMs
proc clock_network {} {
    set nets {}
    set pending [list [[$::block findBTerm clk] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        lappend nets $net
        foreach iterm [tree_loads $net] {
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return $nets
}


proc split_behind {loads x y} {
    set pins [lmap iterm $loads { sta_pin $iterm }]
    insert_buffer -buffer_cell $::split_cell -load_pins $pins -location [list $x $y] \
        -buffer_name clk_split -net_name clk_split_net
    incr ::split_count
}

proc split_net {net} {
    lassign [pin_centre [net_driver $net]] driver_x driver_y
    set loads [tree_loads $net]
    if {[llength $loads] == 1} {
        lassign [pin_centre [lindex $loads 0]] x y
        split_behind $loads [expr {($driver_x + $x) / 2.0}] [expr {($driver_y + $y) / 2.0}]
        return
    }
    set xs [lmap iterm $loads { lindex [pin_centre $iterm] 0 }]
    set ys [lmap iterm $loads { lindex [pin_centre $iterm] 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set ordered [lsort -real -index 1 [lmap iterm $loads { list $iterm [lindex [pin_centre $iterm] [expr {$wide ? 0 : 1}]] }]]
    set middle [expr {[llength $ordered] / 2}]
    foreach part [list [lrange $ordered 0 $middle-1] [lrange $ordered $middle end]] {
        set members [lmap entry $part { lindex $entry 0 }]
        lassign [centre_of $members] x y
        if {[llength $members] == 1} {
            set x [expr {($driver_x + $x) / 2.0}]
            set y [expr {($driver_y + $y) / 2.0}]
        }
        split_behind $members $x $y
    }
}

set largest_buffer [setting CTS_SPLIT_BUFFER]
proc repair_clock_slew {} {
    for {set round 1} {$round <= 8} {incr round} {
        estimate_parasitics -placement
        set slow_nets {}
        foreach net [clock_network] {
            if {[net_driver $net] eq ""} continue
            set worst [worst_load_slew $net]
            if {$worst > $::slew_target} {
                lappend slow_nets $net
            } elseif {$worst > $::size_target} {
                set driver [[net_driver $net] getInst]
                if {[regexp {^BUFx(12f|16f)_} [[$driver getMaster] getName]]} {
                    $driver setPlacementStatus PLACED
                    replace_cell [get_cells [string map {[ \\[ ] \\]} [$driver getName]]] $::largest_buffer
                    incr ::sized_count
                }
            }
        }
        puts [format "cts: slew round %d, %d nets over %.0f ps" $round [llength $slow_nets] $::slew_target]
        foreach net $slow_nets {
            set driver [[net_driver $net] getInst]
            puts [format "cts: slow net %s driver %s %s loads %d slew %.1f" [$net getName] [$driver getName] \
                [[$driver getMaster] getName] [llength [tree_loads $net]] [worst_load_slew $net]]
        }
        if {![llength $slow_nets]} break
        foreach net $slow_nets {
            set driver [[net_driver $net] getInst]
            set master [[$driver getMaster] getName]
            if {[regexp {^BUFx(12f|16f)_} $master]} {
                # Hand-placed buffers are FIRM: the larger cell must be free to move.
                $driver setPlacementStatus PLACED
                replace_cell [get_cells [string map {[ \\[ ] \\]} [$driver getName]]] $::largest_buffer
                incr ::sized_count
            } else {
                split_net $net
            }
        }
    }
}
set gate_late  [setting CTS_GATE_LATE none]
set gate_span  [setting CTS_GATE_HOIST_SPAN none]
set gate_stage [setting CTS_GATE_HOIST_STAGE slew]
set hoisted 0
# ----------------------------------------------------------------------------
# Late gated branches
# ----------------------------------------------------------------------------
# The tree builder times a clock gate's clock pin as it times a register's,
# so a gate's registers come a gate and a subtree after the registers beside
# it. On the power candidate's top the registers of the pixel words and the
# lane sums, which take the tiles' outputs, came up to 47 ps after the mean
# of the top's registers at FF, and their hold from the tiles took two hold
# cells an end where release 1.2 took one. A gate whose registers' mean
# arrival at SS lies more than CTS_GATE_LATE ps after the mean of all the
# top's registers takes its clock from the net ahead of its driver, once,
# where that brings its registers nearer the mean. The step runs on the
# built tree, ahead of the slew repair (CTS_GATE_HOIST_STAGE tree), or
# behind it, and the repair then runs again (slew); CTS_GATE_HOIST_SPAN
# bounds the new wire from the driver ahead, in um. Trunk, H-tree and
# hand-placed nets are left alone: only the tree builder's buffers and the
# slew repair's are passed.
proc timer_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc gated_registers {gate} {
    set found {}
    set todo [list [[$gate findITerm GCLK] getNet]]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[string match BUF* $name] || [string match INV* $name]} {
                lappend todo [[$inst findITerm Y] getNet]
            } elseif {![string match ICG* $name]} {
                lappend found [timer_pin $iterm]
            }
        }
    }
    return $found
}
proc hoist_late_gates {limit span} {
    set count 0
    estimate_parasitics -placement
    set slow_scene [lindex [scene_names] 0]
    lassign [arrival_spread [dict get [clock_sinks] registers] clk $slow_scene] count low all_mean high
    foreach gate [$::block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} continue
        if {[regexp $::port_pattern [$gate getName]]} continue
        set clock_net [[$gate findITerm CLK] getNet]
        if {$clock_net eq "NULL"} continue
        set driver ""
        foreach iterm [$clock_net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(clkbuf_|clk_split)} [$driver getName]]} continue
        set registers [gated_registers $gate]
        if {![llength $registers]} continue
        lassign [arrival_spread $registers clk $slow_scene] count low mean high
        set late [expr {$mean - $all_mean}]
        if {$late <= $limit} continue
        set here [clock_arrival [timer_pin [$gate findITerm CLK]] clk $slow_scene]
        set ahead [clock_arrival [timer_pin [$driver findITerm A]] clk $slow_scene]
        if {$here eq "" || $ahead eq ""} continue
        set step [expr {$here - $ahead}]
        if {abs($late - $step) >= $late} continue
        set parent [[$driver findITerm A] getNet]
        set ahead_driver [net_driver $parent]
        if {$ahead_driver eq ""} continue
        lassign [pin_centre [$gate findITerm CLK]] gate_x gate_y
        lassign [pin_centre $ahead_driver] from_x from_y
        if {$span ne "none" && abs($gate_x - $from_x) + abs($gate_y - $from_y) > $span} continue
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $parent
        incr count
        puts [format "cts: gate %s, registers %.1f ps after the mean at %s, clock taken %.1f ps earlier from %s" \
            [$gate getName] $late $slow_scene $step [$parent getName]]
    }
    puts "cts: $count clock gates take their clock one stage earlier"
    return $count
}

if {$gate_late ne "none" && $gate_stage eq "tree"} { set hoisted [hoist_late_gates $gate_late $gate_span] }
repair_clock_slew
if {$gate_late ne "none" && $gate_stage eq "slew"} {
    set hoisted [hoist_late_gates $gate_late $gate_span]
    if {$hoisted} { repair_clock_slew }
}
puts [format "cts: %d drivers sized up, %d buffers on slow nets" $sized_count $split_count]
estimate_parasitics -placement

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
# The view's insertion is that of the tile's latest register. The top's
# registers aim CTS_TILE_LEAD ps ahead of it, at the tile registers' mean.
set tile_lead [setting CTS_TILE_LEAD 0]
proc tile_target {} {
    lassign [arrival_spread [dict get $::sinks tiles] clk $::slow] count low mean high
    expr {$mean + $::insertion - $::tile_lead}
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
# so that it drives a short wire. Every round is legalized before it is
# timed, because the chain's cells spread out on legalization and their
# wires moved a branch by 10 to 13 ps after the last round.
set delay_cell [setting CTS_DELAY_BUFFER]
set chain_count 0
proc legal_arrivals {} {
    detailed_placement
    estimate_parasitics -placement
}
proc balance {label loads kind lead} {
    legal_arrivals
    set error [expr {[mean_of $kind] - ([tile_target] - $lead)}]
    for {set round 1} {$round <= 60} {incr round} {
        set added {}
        foreach load $loads {
            lassign [pin_centre [[$::block findInst [lindex [split $load /] 0]] findITerm A]] x y
            set buffer [insert_buffer -buffer_cell $::delay_cell -load_pins [get_pins $load] \
                -location [list $x [expr {$y + 0.3}]] -buffer_name clk_delay_$label -net_name clk_delay_${label}_net]
            lappend added [expr {[catch {$buffer getName} name] ? [get_full_name $buffer] : $name}]
        }
        legal_arrivals
        set next [expr {[mean_of $kind] - ([tile_target] - $lead)}]
        puts [format "cts: delay round %d before %s, off by %.1f ps" $round $loads $next]
        if {abs($next) >= abs($error)} {
            foreach name $added { take_out $name }
            legal_arrivals
            break
        }
        set error $next
        incr ::chain_count [llength $added]
    }
    return $error
}

# The port registers aim CTS_PORT_LAG ps behind the mean of the other
# registers at SS, because the branch's delay cells scale down more than
# the tree from SS to FF, which leaves the branch early at FF. They are
# balanced first, since the registers' mean counts them: balanced after
# the tiles, their chain moved that mean 17 ps behind the tiles' target.
set port_names [lmap pin [dict get $sinks ports] { get_full_name $pin }]
dict set sinks others [lmap pin [dict get $sinks registers] {
    if {[get_full_name $pin] in $port_names} continue
    set pin
}]
set port_lead [expr {[tile_target] - [mean_of others] - [setting CTS_PORT_LAG]}]
set port_error [expr {[mean_of ports] - ([tile_target] - $port_lead)}]
if {$port_error < 0} {
    set port_error [balance port clk_port_root/A ports $port_lead]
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
puts [format "cts: tile insertion %.1f ps, %d delay buffers, registers off by %.1f ps, port registers by %.1f ps, SRAMs by %.1f ps" \
    $insertion $chain_count $top_error $port_error $sram_error]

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
puts $handle [format "tile_lead_ps        %.1f" $tile_lead]
puts $handle [format "port_fed_registers  %d" $fed_count]
puts $handle [format "gates_hoisted       %d" $hoisted]
puts $handle [format "delay_buffers       %d" $chain_count]
puts $handle [format "registers_off_ps    %.1f" $top_error]
puts $handle [format "ports_off_ps        %.1f" $port_error]
puts $handle [format "srams_off_ps        %.1f" $sram_error]
puts $handle "tile_views          [setting TILE_VIEWS]"
close $handle
report_clock_skew > $reports/cts_skew.txt
report_worst_slack -max > $reports/cts_slack.txt
report_worst_slack -min >> $reports/cts_slack.txt

save_stage
