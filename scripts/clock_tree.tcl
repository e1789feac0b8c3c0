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

proc summary {values} {
    set count [llength $values]
    set total 0.0
    foreach value $values { set total [expr {$total + $value}] }
    list [tcl::mathfunc::min {*}$values] [expr {$total / $count}] [tcl::mathfunc::max {*}$values]
}

# ----------------------------------------------------------------------------
# SDC slew limits on clock paths
# ----------------------------------------------------------------------------
# set_max_transition is seen on its way in, so that a limit that the SDC puts
# on clock paths (-clock_path, or a clock or the whole design without
# -data_path) becomes the check's limit where it is tighter.
set sdc_clock_slew {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    set value ""
    set clock_path 0
    set data_path 0
    set objects {}
    foreach word $args {
        switch -- $word {
            -clock_path { set clock_path 1 }
            -data_path  { set data_path 1 }
            -rise - -fall {}
            default {
                if {$value eq "" && [string is double -strict $word]} { set value $word } else { lappend objects $word }
            }
        }
    }
    set on_clocks [expr {[llength $objects] == 0}]
    foreach object $objects {
        if {[catch {get_name [lindex $object 0]} name] == 0 && [llength [get_clocks -quiet $name]]} { set on_clocks 1 }
        if {[string match *current_design* $object] || $object eq [current_design]} { set on_clocks 1 }
    }
    if {$clock_path || (!$data_path && $on_clocks)} { lappend ::sdc_clock_slew $value }
    uplevel 1 [list sdc_set_max_transition {*}$args]
}

set report_path [setting CLOCK_REPORT]
file mkdir [file dirname $report_path]
set report [open $report_path w]
set failures {}

if {[catch {
    set scene "[setting CLOCK_MODE] [setting CLOCK_CORNER]"

    # ------------------------------------------------------------------------
    # Layout and views
    # ------------------------------------------------------------------------
    foreach lef [setting CLOCK_LEFS] { read_lef [need_file $lef] }
    foreach lib [setting CLOCK_LIBS] { read_liberty [need_file $lib] }
    read_def [need_file [setting CLOCK_DEF]]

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

    set ::clock_tree_built 1
    foreach sdc [setting CLOCK_SDC] { read_sdc [need_file $sdc] }
    set_propagated_clock [all_clocks]

    set limit [setting CLOCK_SLEW_LIMIT none]
    set limit_source "argument"
    foreach value $sdc_clock_slew {
        if {$limit eq "none" || $value < $limit} {
            set limit $value
            set limit_source "SDC set_max_transition"
        }
    }
    if {$limit eq "none"} { error "no slew limit: give CLOCK_SLEW_LIMIT or set one in the SDC" }

    say "Clock networks of [current_design], $scene"
    say ""
    say "layout      [setting CLOCK_DEF]"
    say "parasitics  $wires"
    say "constraints [setting CLOCK_SDC]"
    say "slew limit  $limit ps, from the $limit_source"

    # ------------------------------------------------------------------------
    # Network of each clock
    # ------------------------------------------------------------------------
    # From the clock's source, every load is followed through buffers,
    # inverters, gates and muxes. A register clock pin or a macro pin ends
    # the walk.
    set register_cells [dict create]
    foreach cell [all_registers -cells] { dict set register_cells [get_full_name $cell] 1 }
    set over {}
    set checked 0
    foreach clock [all_clocks] {
        set name [get_name $clock]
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
                } elseif {![get_property $cell is_clock_gate] && [dict exists $register_cells [get_full_name $cell]]} {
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

        # Insertion delay and skew at the registers
        set late {}
        set early {}
        foreach pin $registers {
            lappend late [number [get_property $pin arrival_max_rise] "late arrival at [get_full_name $pin]"]
            lappend early [number [get_property $pin arrival_min_rise] "early arrival at [get_full_name $pin]"]
        }
        lassign [summary $late] late_min late_mean late_max
        lassign [summary $early] early_min early_mean early_max
        say ""
        say "Clock $name"
        say [format "  %-28s %8s %8s %8s %8s" "sinks (ps)" count min mean max]
        say [format "  %-28s %8d %8.1f %8.1f %8.1f" "registers, late" [llength $late] $late_min $late_mean $late_max]
        say [format "  %-28s %8d %8.1f %8.1f %8.1f" "registers, early" [llength $early] $early_min $early_mean $early_max]
        dict for {master pins} $macros {
            set arrivals [lmap pin $pins { number [get_property $pin arrival_max_rise] "arrival at [get_full_name $pin]" }]
            lassign [summary $arrivals] low mean high
            say [format "  %-28s %8d %8.1f %8.1f %8.1f" "$master, late" [llength $pins] $low $mean $high]
            say [format "  %-28s %8s %8s %8.1f" "  against registers' mean" "" "" [expr {$mean - $late_mean}]]
        }
        set reference [setting CLOCK_REFERENCE_MACRO none]
        if {[dict exists $macros $reference]} {
            set reference_arrivals [lmap pin [dict get $macros $reference] { get_property $pin arrival_max_rise }]
            set reference_mean [lindex [summary $reference_arrivals] 1]
            dict for {master pins} $macros {
                if {$master eq $reference} continue
                set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
                say [format "  %s against %s, mean late arrival %.1f ps" $master $reference \
                    [expr {[lindex [summary $arrivals] 1] - $reference_mean}]]
            }
        }
        if {[llength $others]} {
            say "  [llength $others] other loads of the clock, such as [get_full_name [lindex $others 0]]"
        }
        say [format "  spread of late arrivals at registers %.1f ps" [expr {$late_max - $late_min}]]

        # Slew at every pin of the network
        set worst 0.0
        set pins [concat $inner $registers $others]
        dict for {master macro_pins} $macros { set pins [concat $pins $macro_pins] }
        foreach pin $pins {
            set slew [number [get_property $pin slew_max] "slew at [get_full_name $pin]"]
            incr checked
            if {$slew > $worst} { set worst $slew }
            if {$slew > $limit} { lappend over [list $slew [get_full_name $pin] $name] }
        }
        say [format "  slew at %d pins of the network, worst %.1f ps" [llength $pins] $worst]
    }

    # Skew between registers joined by a path, as the timer reports it
    foreach side {setup hold} {
        tee -variable skew -quiet [list report_clock_skew -$side]
        say ""
        foreach line [split [string trim $skew] "\n"] { say "  $line" }
    }

    say ""
    say "[llength $over] of $checked clock network pins over the $limit ps slew limit"
    # The report names the twenty worst, the log every one.
    set index 0
    foreach item [lsort -real -decreasing -index 0 $over] {
        lassign $item slew pin clock
        set line [format "  %8.1f ps  %s (%s)" $slew $pin $clock]
        if {$index < 20} { say $line } else { puts $line }
        incr index
    }
    if {[llength $over]} { lappend failures "[llength $over] clock pins over the slew limit of $limit ps" }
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
