# ============================================================================
# clock_tree.tcl -- insertion delay, skew and slew of the clock networks
# ============================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    if {$default eq ""} { error "$name is not set" }
    return $default
}

proc need_file {path} {
    if {![file isfile $path]} { error "input $path is missing" }
    return $path
}

# Drivers without parasitics, and with parasitics in part, from the timer's
# list. An unconnected output or a net with no load, such as an unread input
# port's, needs none.
proc annotation {} {
    tee -variable text -quiet {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found (\d+) unannotated drivers\.\s*(.*?)Found (\d+) partially} $text -> count names partial]} {
        error "parasitic annotation report not understood: [string range [string trim $text] 0 200]"
    }
    set missing 0
    foreach name $names {
        set escaped [string map {[ \\[ ] \\]} $name]
        set pin [get_pins -quiet $escaped]
        if {[llength $pin] == 0} { set pin [get_ports -quiet $escaped] }
        set net [expr {[llength $pin] == 1 ? [get_nets -quiet -of_objects $pin] : ""}]
        if {[llength $pin] == 1 && [llength $net] == 0} continue
        if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 &&
            [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} continue
        incr missing
    }
    if {[llength $names] != $count} { error "parasitic annotation lists [llength $names] of $count drivers" }
    list $missing $partial
}

proc say {line} {
    puts $line
    puts $::report $line
}

proc number {value what} {
    if {![string is double -strict $value]} { error "$what is '$value', not a number" }
    return $value
}

# A port's net is looked up in the database, since the timer gives none
# for a top-level pin.
proc source_nets {source} {
    if {![get_property $source is_port]} { return [get_nets -quiet -of_objects $source] }
    set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { return {} }
    return [get_nets -quiet [[$bterm getNet] getName]]
}

# Insertion delay at each pin, as defined in the specification's clocking
# section: midway between the early and the late arrival of the rising edge,
# so that the derates of on-chip variation cancel.
proc insertion {pins} {
    lmap pin $pins {
        set early [number [get_property $pin arrival_min_rise] "early arrival at [get_full_name $pin]"]
        set late [number [get_property $pin arrival_max_rise] "late arrival at [get_full_name $pin]"]
        expr {($early + $late) / 2.0}
    }
}

proc summary {values} {
    set count [llength $values]
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    list [tcl::mathfunc::min {*}$values] [expr {$total / $count}] [tcl::mathfunc::max {*}$values]
}

proc row {label values} {
    lassign [summary $values] low mean high
    say [format "  %-30s %8d %8.1f %8.1f %8.1f" $label [llength $values] $low $mean $high]
}

# Skew and insertion delay of a clock's registers, with the earliest and
# the latest register by name
proc spread {pins values} {
    set order [lsort -real -indices $values]
    set first [lindex $order 0]
    set last [lindex $order end]
    lassign [summary $values] low mean high
    say [format "  skew %.1f ps, insertion delay %.1f ps (mean)" [expr {$high - $low}] $mean]
    say [format "  earliest %.1f ps  %s" $low [get_full_name [lindex $pins $first]]]
    say [format "  latest   %.1f ps  %s" $high [get_full_name [lindex $pins $last]]]
}

# ----------------------------------------------------------------------------
# Clock slew limits of the SDC
# ----------------------------------------------------------------------------
# set_max_transition is seen on its way in, and each -clock_path limit is
# kept for the clocks that it names. A -rise or -fall limit is held on both
# edges, which is the stricter reading.
set clock_slew_limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set value ""
        set names {}
        foreach word $args {
            if {[string match -* $word]} continue
            if {$value eq "" && [string is double -strict $word]} {
                set value $word
                continue
            }
            foreach object $word {
                if {![sta::is_object $object] || [sta::object_type $object] ne "Clock"} {
                    error "set_max_transition -clock_path is given '$object', which is no clock"
                }
                lappend names [get_name $object]
            }
        }
        foreach name $names {
            if {![dict exists $::clock_slew_limits $name] || $value < [dict get $::clock_slew_limits $name]} {
                dict set ::clock_slew_limits $name $value
            }
        }
    }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

set report_path [setting CLOCK_REPORT]
file mkdir [file dirname $report_path]
set report [open $report_path w]
set failures {}

if {[catch {
    set scene "[setting CLOCK_MODE] [setting CLOCK_CORNER]"
    set block [setting CLOCK_BLOCK none]
    set flat [expr {$block ne "none"}]

    # ------------------------------------------------------------------------
    # Design
    # ------------------------------------------------------------------------
    # One level from its layout, or the top flat, with every tile read from
    # its netlist and its own parasitics.
    foreach lib [setting CLOCK_LIBS] { read_liberty [need_file $lib] }
    if {$flat} {
        set top [setting CLOCK_TOP]
        read_verilog [need_file [setting CLOCK_BLOCK_NETLIST]]
        read_verilog [need_file [setting CLOCK_TOP_NETLIST]]
        link_design -hier $top
        set tiles [get_cells -hierarchical -filter "ref_name == $block"]
        if {[llength $tiles] == 0} { error "$top holds no instance of $block" }
        read_spef [need_file [setting CLOCK_SPEF]]
        set block_spef [need_file [setting CLOCK_BLOCK_SPEF]]
        foreach tile $tiles { read_spef -path [get_full_name $tile] $block_spef }
        lassign [annotation] missing partial
        set layout "[setting CLOCK_TOP_NETLIST] and [setting CLOCK_BLOCK_NETLIST], [llength $tiles] instances"
        set wires "extracted, [setting CLOCK_SPEF] and $block_spef, $missing drivers without parasitics,\
            $partial with them in part"
        if {$missing} { lappend failures "$missing drivers have no parasitics" }
    } else {
        foreach lef [setting CLOCK_LEFS] { read_lef [need_file $lef] }
        read_def [need_file [setting CLOCK_DEF]]
        set layout [setting CLOCK_DEF]

        # Parasitics: extracted where given; estimated from the placement
        # otherwise, and said so.
        set spef [setting CLOCK_SPEF none]
        if {$spef ne "none"} {
            read_spef [need_file $spef]
            lassign [annotation] missing partial
            set wires "extracted, $spef, $missing drivers without parasitics, $partial with them in part"
            if {$missing} { lappend failures "$missing drivers have no parasitics" }
        } else {
            source [need_file [setting CLOCK_SET_RC]]
            estimate_parasitics -placement
            set wires "estimated from the placement"
        }
    }

    set ::clock_tree_built 1
    foreach sdc [setting CLOCK_SDC] { read_sdc [need_file $sdc] }
    set_propagated_clock [all_clocks]
    set clocks [get_clocks -quiet -filter "is_virtual == 0" *]
    if {[llength $clocks] == 0} { error "the SDC creates no clock" }

    say "Clock networks of [current_design][expr {$flat ? " and its $block tiles, flat" : ""}], $scene"
    say ""
    say "layout      $layout"
    say "parasitics  $wires"
    say "constraints [setting CLOCK_SDC]"
    say "insertion delay of a register: midway between its early and late clock arrival"
    say "skew: latest minus earliest insertion delay over a clock's registers"

    # ------------------------------------------------------------------------
    # Flat insertion delay and skew
    # ------------------------------------------------------------------------
    # Every edge-triggered register of the top and of the tiles, without the
    # clock gates and SRAMs, as in a level's walk below
    if {$flat} {
        set tile_names [dict create]
        foreach tile $tiles { dict set tile_names [get_full_name $tile] 1 }
        foreach clock $clocks {
            set name [get_name $clock]
            set top_pins {}
            set tile_pins {}
            foreach pin [all_registers -clock_pins -rise_clock $clock -edge_triggered] {
                set cell [get_cells -of_objects $pin]
                if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} continue
                if {[dict exists $tile_names [lindex [split [get_full_name $pin] /] 0]]} {
                    lappend tile_pins $pin
                } else {
                    lappend top_pins $pin
                }
            }
            set pins [concat $top_pins $tile_pins]
            if {[llength $pins] == 0} { error "clock $name reaches no register" }
            set top_values [insertion $top_pins]
            set tile_values [insertion $tile_pins]
            say ""
            say "Clock $name"
            say [format "  %-30s %8s %8s %8s %8s" "insertion delay (ps)" count min mean max]
            if {[llength $top_pins]} { row "registers of the top" $top_values }
            if {[llength $tile_pins]} { row "registers of the tiles" $tile_values }
            spread $pins [concat $top_values $tile_values]
        }
    }

    # ------------------------------------------------------------------------
    # Network of each clock
    # ------------------------------------------------------------------------
    # From the clock's source, every load is followed through buffers,
    # inverters, gates and muxes. A register clock pin or a macro pin ends
    # the walk.
    if {!$flat} {
        set register_cells [dict create]
        foreach cell [all_registers -cells] { dict set register_cells [get_full_name $cell] 1 }
        set over {}
        set checked 0
        foreach clock $clocks {
            set name [get_name $clock]
            if {![dict exists $clock_slew_limits $name]} {
                error "the SDC sets no clock slew limit on $name (set_max_transition -clock_path)"
            }
            set limit [dict get $clock_slew_limits $name]
            set registers {}
            set macros [dict create]
            set inner {}
            set others {}
            set nets {}
            foreach source [get_property $clock sources] {
                lappend inner $source
                set nets [concat $nets [source_nets $source]]
            }
            if {[llength $nets] == 0} { error "the source of clock $name drives no net" }
            set seen [dict create]
            while {[llength $nets]} {
                set net [lindex $nets 0]
                set nets [lrange $nets 1 end]
                set net_name [get_full_name $net]
                if {[dict exists $seen $net_name]} continue
                dict set seen $net_name 1
                foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                    set cell [get_cells -of_objects $pin]
                    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
                        dict lappend macros [get_property $cell ref_name] $pin
                    } elseif {[get_property $pin is_register_clock]} {
                        lappend registers $pin
                    } elseif {![get_property $cell is_clock_gate] &&
                              [dict exists $register_cells [get_full_name $cell]]} {
                        lappend others $pin
                    } else {
                        lappend inner $pin
                        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                            lappend inner $out
                            foreach next [get_nets -quiet -of_objects $out] { lappend nets $next }
                        }
                    }
                }
            }
            if {[llength $registers] == 0} { error "clock $name reaches no register" }

            # Insertion delay and skew count the edge-triggered registers, as
            # the specification defines them; the lockup latches of the scan
            # chains stay in the slew check below.
            set edge_pins [dict create]
            foreach pin [all_registers -clock_pins -edge_triggered] { dict set edge_pins [get_full_name $pin] 1 }
            set timed {}
            foreach pin $registers {
                if {[dict exists $edge_pins [get_full_name $pin]]} { lappend timed $pin }
            }
            if {[llength $timed] == 0} { error "clock $name reaches no edge-triggered register" }
            set latch_count [expr {[llength $registers] - [llength $timed]}]
            set values [insertion $timed]
            set mean [lindex [summary $values] 1]
            say ""
            say "Clock $name"
            say [format "  %-30s %8s %8s %8s %8s" "insertion delay (ps)" count min mean max]
            row "registers" $values
            if {$latch_count} { say [format "  %-30s %8d   on the network, not counted in insertion or skew" "latches" $latch_count] }
            set macro_means [dict create]
            dict for {master pins} $macros {
                set arrivals [insertion $pins]
                row "$master clock pins" $arrivals
                dict set macro_means $master [lindex [summary $arrivals] 1]
            }
            spread $timed $values
            dict for {master macro_mean} $macro_means {
                say [format "  %s clock pins against the registers, mean %+.1f ps" $master [expr {$macro_mean - $mean}]]
            }
            set reference [setting CLOCK_REFERENCE_MACRO none]
            if {[dict exists $macro_means $reference]} {
                dict for {master macro_mean} $macro_means {
                    if {$master eq $reference} continue
                    say [format "  %s clock pins against %s clock pins, mean %+.1f ps" $master $reference \
                        [expr {$macro_mean - [dict get $macro_means $reference]}]]
                }
            }
            if {[llength $others]} {
                say "  [llength $others] other loads of the clock, such as [get_full_name [lindex $others 0]]"
            }

            # The timer's skew is another figure: it pairs launch and capture
            # pins of timed paths only, clock gates included, and adds the
            # derates on both sides and the uncertainty.
            foreach side {setup hold} {
                tee -variable text -quiet [list report_clock_skew -$side -clock $clock]
                if {![regexp "(-?\[0-9.\]+) $side skew" $text -> skew]} {
                    error "$side skew report of $name not understood: [string range [string trim $text] 0 200]"
                }
                set timer($side) $skew
            }
            say [format "  timer's worst skew between timed pins, setup %.1f ps, hold %.1f ps" $timer(setup) $timer(hold)]

            # Slew at every pin of the network
            set worst 0.0
            set clock_over 0
            set pins [concat $inner $registers $others]
            dict for {master macro_pins} $macros { set pins [concat $pins $macro_pins] }
            foreach pin $pins {
                set slew [number [get_property $pin slew_max] "slew at [get_full_name $pin]"]
                incr checked
                if {$slew > $worst} { set worst $slew }
                if {$slew > $limit} {
                    lappend over [list $slew [get_full_name $pin] $name]
                    incr clock_over
                }
            }
            say [format "  slew at %d pins of the network, worst %.1f ps, %d over the SDC limit of %s ps" \
                [llength $pins] $worst $clock_over $limit]
            if {$clock_over} { lappend failures "$clock_over pins of $name over the slew limit of $limit ps" }
        }

        say ""
        say "[llength $over] of $checked clock network pins over the slew limit"
        # The report names the twenty worst, the log every one.
        set index 0
        foreach item [lsort -real -decreasing -index 0 $over] {
            lassign $item slew pin clock
            set line [format "  %8.1f ps  %s (%s)" $slew $pin $clock]
            if {$index < 20} { say $line } else { puts $line }
            incr index
        }
    }
} message]} {
    lappend failures $message
}

say ""
foreach failure $failures { say "FAIL $failure" }
if {[llength $failures]} {
    say "clock tree: FAIL"
    close $report
    exit 1
}
say "clock tree: PASS"
close $report
exit 0
