# ============================================================================
# 5_2_stitch.tcl -- top scan flops stitched into nine chains by location
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage

set block [ord::get_db_block]
set db    [ord::get_db]

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# The clock port behind a register's clock pin, through clock gates and
# buffers.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set iterm "NULL"
        foreach pin {CLK A} {
            set candidate [$inst findITerm $pin]
            if {$candidate ne "NULL"} { set iterm $candidate; break }
        }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

# True if the flop's data comes from the other's output, directly or through
# the inverter that the single-output flops need.
proc follows {inst earlier} {
    set source [[$earlier findITerm QN] getNet]
    set net [[$inst findITerm D] getNet]
    if {$net eq $source} { return 1 }
    set driver [driver_of $net]
    if {$driver eq "NULL"} { return 0 }
    set input [[$driver getInst] findITerm A]
    expr {$input ne "NULL" && [$input getNet] eq $source}
}

# ----------------------------------------------------------------------------
# Scan flops by clock
# ----------------------------------------------------------------------------
# A synchronizer's second stage always follows its first, so that the first
# stage feeds nothing but the next flop and no chain ends on it.
set core_units {}
set cfg_units {}
set seconds {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && [regexp {second_stage} [$inst getName]]} {
        dict set seconds [$inst getName] $inst
    }
}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[regexp {second_stage} $name]} continue
    set unit [list $inst]
    if {[regexp {first_stage} $name]} {
        set partner [regsub {first_stage} $name second_stage]
        if {![dict exists $seconds $partner]} { stage_fail "no second stage for $name" }
        set second [dict get $seconds $partner]
        if {![follows $second $inst]} { stage_fail "$partner does not follow $name" }
        lappend unit $second
        dict unset seconds $partner
    }
    switch [clock_port [$inst findITerm CLK]] {
        clk     { lappend core_units $unit }
        cfg_clk { lappend cfg_units $unit }
        default { stage_fail "$name is clocked by neither clk nor cfg_clk" }
    }
}
if {[dict size $seconds]} { stage_fail "second stages without a first: [dict keys $seconds]" }

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
# The netlist threads top chain k from scan_in[k] through both chains of
# tiles 2k and 2k+1 to scan_out[k]. The top's share is spliced in between
# the last tile chain and the port, so the tile pins keep the netlist's
# wiring.
proc tile_of_lane {lane} {
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne "gsr_lane"} continue
        if {[regexp {\[(\d+)\\?\]} [$inst getName] -> index] && $index == $lane} { return $inst }
    }
    stage_fail "no tile for lane $lane"
}

set chain_ends {}
for {set chain 0} {$chain < 8} {incr chain} {
    set first_pin [[tile_of_lane [expr {2 * $chain}]] findITerm "scan_in\[0\]"]
    set last_pin [[tile_of_lane [expr {2 * $chain + 1}]] findITerm "scan_out\[1\]"]
    set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {[$first_pin getNet] ne $in_net} {
        stage_fail "scan_in\[$chain\] does not reach chain 0 of lane [expr {2 * $chain}]"
    }
    if {[$last_pin getNet] ne $out_net} {
        stage_fail "scan_out\[$chain\] is not driven by chain 1 of lane [expr {2 * $chain + 1}]"
    }
    dict set chain_ends $chain [list $last_pin $out_net]
}

# ----------------------------------------------------------------------------
# Share of the core flops
# ----------------------------------------------------------------------------
# Each flop goes to the chain whose last tile pin is nearest, filled in
# order of distance up to an even share.
set share [expr {int(ceil([llength $core_units] / 8.0))}]
set pairs {}
set index 0
foreach unit $core_units {
    lassign [location [lindex $unit 0]] x y
    dict for {chain ends} $chain_ends {
        lassign [pin_location [lindex $ends 0]] tx ty
        lappend pairs [list [expr {abs($x - $tx) + abs($y - $ty)}] $index $chain]
    }
    incr index
}
set taken {}
set members {}
foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance index chain
    if {[dict exists $taken $index]} continue
    if {[dict exists $members $chain] && [llength [dict get $members $chain]] >= $share} continue
    dict set taken $index 1
    dict lappend members $chain [lindex $core_units $index]
}

# ----------------------------------------------------------------------------
# Order and wiring
# ----------------------------------------------------------------------------
# Each chain takes its flops nearest first from where it enters, so that it
# crosses between distant groups of flops once and not on every row. The
# search looks in square bins of SCAN_BIN microns, ring by ring.
proc ordered {units start} {
    set bin [expr {int([setting SCAN_BIN] * [[ord::get_db_block] getDbUnitsPerMicron])}]
    set places {}
    set bins {}
    set index 0
    foreach unit $units {
        lassign [location [lindex $unit 0]] x y
        lappend places [list $x $y]
        dict lappend bins "[expr {$x / $bin}],[expr {$y / $bin}]" $index
        incr index
    }

    set order {}
    lassign $start x y
    while {[dict size $bins]} {
        set column [expr {$x / $bin}]
        set row [expr {$y / $bin}]
        set best -1
        set best_distance 0
        # A nearer flop can lie one ring beyond the first that holds any.
        for {set ring 0} {$best < 0 || $ring <= $found_ring + 1} {incr ring} {
            for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
                for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                    if {max(abs($i - $column), abs($j - $row)) != $ring} continue
                    if {![dict exists $bins "$i,$j"]} continue
                    foreach candidate [dict get $bins "$i,$j"] {
                        lassign [lindex $places $candidate] cx cy
                        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
                        if {$best < 0 || $distance < $best_distance} {
                            set best $candidate
                            set best_distance $distance
                            set found_ring $ring
                        }
                    }
                }
            }
        }
        lassign [lindex $places $best] x y
        set key "[expr {$x / $bin}],[expr {$y / $bin}]"
        set rest [lsearch -all -inline -not -exact [dict get $bins $key] $best]
        if {[llength $rest]} { dict set bins $key $rest } else { dict unset bins $key }
        lappend order [lindex $units $best]
    }
    return $order
}

proc port_location {name} {
    set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

# Threads the units from the input net and returns the net at the end.
proc thread {units net} {
    set count 0
    foreach unit $units {
        foreach inst $unit {
            [$inst findITerm SI] connect $net
            set net [output_net $inst]
            incr count
        }
    }
    return [list $net $count]
}

set report [open [setting FLOW_REPORTS]/scan_chains.txt w]
puts $report [format "%-6s %-8s %8s %-s" chain clock top_flops "ends at"]

# The last flop of a share drives its port through a buffer placed beside it.
proc port_buffer {last out_net name place} {
    set buffer [odb::dbInst_create $::block [$::db findMaster [setting SCAN_OUT_BUFFER]] $name]
    [$buffer findITerm A] connect $last
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}$place
    $buffer setPlacementStatus PLACED
}

dict for {chain ends} $chain_ends {
    lassign $ends tile_pin out_net
    set units {}
    if {[dict exists $members $chain]} {
        set units [ordered [dict get $members $chain] [pin_location $tile_pin]]
    }
    if {![llength $units]} {
        puts $report [format "%-6d %-8s %8d %-s" $chain clk 0 "scan_out\[$chain\]"]
        continue
    }
    $tile_pin disconnect
    set tile_net [odb::dbNet_create $block "scan_tile_out_$chain"]
    $tile_pin connect $tile_net
    lassign [thread $units $tile_net] last count
    port_buffer $last $out_net "scan_out_${chain}_buffer" [location [lindex [lindex $units end] end]]
    puts $report [format "%-6d %-8s %8d %-s" $chain clk $count "scan_out\[$chain\]"]
}

# Chain 8 holds the cfg_clk flops alone. Its port was tied low in the
# netlist, and now takes the last flop through a buffer.
set out_net [[$block findBTerm "scan_out\[8\]"] getNet]
set tie [driver_of $out_net]
if {$tie ne "NULL"} {
    set tie_inst [$tie getInst]
    $tie disconnect
    if {[regexp {^TIE} [[$tie_inst getMaster] getName]]} { odb::dbInst_destroy $tie_inst }
}
set cfg_order [ordered $cfg_units [port_location "scan_in\[8\]"]]
lassign [thread $cfg_order [[$block findBTerm "scan_in\[8\]"] getNet]] last count
port_buffer $last $out_net scan_out_8_buffer [location [lindex [lindex $cfg_order end] end]]
puts $report [format "%-6d %-8s %8d %-s" 8 cfg_clk $count "scan_out\[8\]"]
close $report

global_connect
save_stage
