# ============================================================================
# scan.tcl -- scan flop swap and stitching by location
# ============================================================================
# The layout tool has no scan commands, so both steps edit the database
# directly. SDFH has only an inverting output, so every chain inverts at
# each flop, which the shift patterns absorb.

proc scan_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "scan: no cell $name in the libraries" }
    return $master
}

proc scan_port_net {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "scan: no port $port" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $port]
        $bterm connect $net
    }
    return $net
}

proc scan_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "scan: [$inst getName] has no pin $pin" }
    return $iterm
}

# Constant drivers that drive nothing any more
proc scan_remove_idle_ties {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match TIE* [[$inst getMaster] getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set used 1 }
            }
        }
        if {!$used} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm isOutputSignal]} {
                    $iterm disconnect
                    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
                }
            }
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    return $removed
}

# ----------------------------------------------------------------------------
# Swap: DFFHQNxN -> SDFHxN of the same threshold, scan enable on SE
# ----------------------------------------------------------------------------
proc scan_swap_flops {pairs enable_port} {
    set block [ord::get_db_block]
    set enable [scan_port_net $enable_port]
    set twin [dict create]
    foreach pair $pairs {
        lassign [split $pair :] plain scan
        dict set twin $plain $scan
    }

    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> base vt]} continue
        if {![dict exists $twin $base]} continue

        set name [$inst getName]
        set nets [dict create]
        foreach pin {CLK D QN} {
            dict set nets $pin [[scan_iterm $inst $pin] getNet]
        }
        set orient [$inst getOrient]
        odb::dbInst_destroy $inst

        set flop [odb::dbInst_create $block [scan_master [dict get $twin $base]_$vt] $name]
        $flop setOrient $orient
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [scan_iterm $flop $pin] connect $net }
        }
        [scan_iterm $flop SE] connect $enable
        incr swapped
    }

    # Inferred clock gates have their test enable tied low; the scan
    # enable opens them in shift, as it does the instantiated ones.
    set gates 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![string match ICG* [$master getName]]} continue
        set se [scan_iterm $inst SE]
        set net [$se getNet]
        if {$net ne "NULL" && [$net getName] eq [$enable getName]} continue
        $se disconnect
        $se connect $enable
        incr gates
    }

    set ties [scan_remove_idle_ties]
    puts "scan: $swapped flops swapped, $gates clock gates put on $enable_port, $ties idle tie cells removed"
    return $swapped
}

# ----------------------------------------------------------------------------
# Stitch: chains by location
# ----------------------------------------------------------------------------
# Flops are parted into as many chains as there are scan inputs, by x, in
# equal numbers. Each chain runs up and down strips of about the given width
# (um), from the side of its scan input to that of its scan output, so that
# links stay short.
proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
        lappend flops $inst
    }
    return $flops
}

proc scan_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_order {flops strip_dbu reverse} {
    set xs [lmap inst $flops { lindex [scan_center $inst] 0 }]
    set left [tcl::mathfunc::min {*}$xs]
    set span [expr {[tcl::mathfunc::max {*}$xs] - $left + 1}]

    # An even number of strips brings the chain back to the edge it left.
    set strips [expr {max(2, 2 * round(double($span) / $strip_dbu / 2))}]
    set width [expr {double($span) / $strips}]

    set keyed {}
    foreach inst $flops {
        lassign [scan_center $inst] x y
        set strip [expr {min($strips - 1, int(($x - $left) / $width))}]
        if {$reverse} { set strip [expr {$strips - 1 - $strip}] }
        set along [expr {$strip % 2 ? -$y : $y}]
        lappend keyed [list $strip $along $x [$inst getName] $inst]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 3 $keyed]]]
    return [lmap item $sorted { lindex $item 4 }]
}

proc scan_port_x {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    set box [$bterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc scan_stitch {in_ports out_ports strip_um no_end_patterns} {
    set block [ord::get_db_block]
    set strip_dbu [expr {round($strip_um * [$block getDbUnitsPerMicron])}]
    set chains [llength $in_ports]
    if {$chains != [llength $out_ports] || $chains == 0} { error "scan: in and out ports do not pair up" }

    set flops [scan_flops]
    foreach inst $flops {
        if {[[scan_iterm $inst SI] getNet] ne "NULL"} { error "scan: [$inst getName] is stitched already" }
    }
    set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [scan_center $inst] 0] $inst }]]
    set count [llength $by_x]

    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last [expr {($chain + 1) * $count / $chains - 1}]
        set members [lmap item [lrange $by_x $first $last] { lindex $item 1 }]
        set reverse [expr {[scan_port_x [lindex $in_ports $chain]] > [scan_port_x [lindex $out_ports $chain]]}]
        set order [scan_order $members $strip_dbu $reverse]

        # A chain must not end on the first stage of a synchronizer, where
        # the shift-out would look like a crossing.
        set tries 0
        while {[llength $order] > 1 && [scan_matches [[lindex $order end] getName] $no_end_patterns]} {
            set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
            if {[incr tries] > [llength $order]} { error "scan: every flop of chain $chain is a first stage" }
        }

        set previous [scan_port_net [lindex $in_ports $chain]]
        foreach inst $order {
            [scan_iterm $inst SI] connect $previous
            set previous [[scan_iterm $inst QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                [scan_iterm $inst QN] connect $previous
            }
        }

        # The output port leaves its old driver (a tie or a feed-through)
        # for the last flop.
        set out [$block findBTerm [lindex $out_ports $chain]]
        if {$out eq "NULL"} { error "scan: no port [lindex $out_ports $chain]" }
        set old [$out getNet]
        $out disconnect
        if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] { $iterm disconnect }
            odb::dbNet_destroy $old
        }
        $out connect $previous
        lappend lengths [llength $order]
    }

    set ties [scan_remove_idle_ties]
    puts "scan: [llength $flops] flops in $chains chains of [join $lengths { and }], $ties idle tie cells removed"
    return $lengths
}

proc scan_matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}
