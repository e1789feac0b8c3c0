# ============================================================================
# flat_timing.tcl -- setup and hold across the hierarchy, one scene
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

set report_path [setting FLAT_REPORT]
file mkdir [file dirname $report_path]
set report [open $report_path w]
set failures {}

if {[catch {
    set top    [setting FLAT_TOP]
    set block  [setting FLAT_BLOCK]
    set scene  "[setting FLAT_MODE] [setting FLAT_CORNER]"

    # ------------------------------------------------------------------------
    # Design
    # ------------------------------------------------------------------------
    foreach lib [setting FLAT_LIBS] { read_liberty [need_file $lib] }
    read_verilog [need_file [setting FLAT_BLOCK_NETLIST]]
    read_verilog [need_file [setting FLAT_TOP_NETLIST]]
    link_design -hier $top

    set tiles [get_cells -hierarchical -filter "ref_name == $block"]
    if {[llength $tiles] == 0} { error "$top holds no instance of $block" }

    # ------------------------------------------------------------------------
    # Parasitics
    # ------------------------------------------------------------------------
    # Without extracted parasitics the run times the placed netlists with no
    # wire load at all, and says so.
    set top_spef   [setting FLAT_TOP_SPEF none]
    set block_spef [setting FLAT_BLOCK_SPEF none]
    if {$top_spef eq "none" && $block_spef eq "none"} {
        set wires "none, the netlists are timed without wire parasitics"
    } elseif {$top_spef eq "none" || $block_spef eq "none"} {
        error "parasitics are given for one level only"
    } else {
        read_spef [need_file $top_spef]
        foreach tile $tiles {
            read_spef -path [get_full_name $tile] [need_file $block_spef]
        }
        set wires "extracted, $top_spef and $block_spef on [llength $tiles] instances"
        lassign [annotation] missing partial
        append wires ", $missing drivers without parasitics, $partial with them in part"
        if {$missing} { lappend failures "$missing drivers have no parasitics" }
    }

    # ------------------------------------------------------------------------
    # Constraints and clocks
    # ------------------------------------------------------------------------
    set propagated [setting FLAT_PROPAGATED 1]
    if {$propagated} { set ::clock_tree_built 1 }
    foreach sdc [setting FLAT_SDC] { read_sdc [need_file $sdc] }
    if {$propagated} {
        set_propagated_clock [all_clocks]
        set clocks "propagated through the clock trees"
    } else {
        set clocks "ideal, the netlists have no clock tree yet"
    }

    # ------------------------------------------------------------------------
    # Slack
    # ------------------------------------------------------------------------
    set setup_wns [worst_slack -max]
    set setup_tns [total_negative_slack -max]
    set hold_wns  [worst_slack -min]
    set hold_tns  [total_negative_slack -min]
    foreach value [list $setup_wns $setup_tns $hold_wns $hold_tns] {
        if {![string is double -strict $value]} { error "slack '$value' is not a number" }
    }

    say "Flat timing of $top, $scene"
    say ""
    say "top netlist    [setting FLAT_TOP_NETLIST]"
    say "block netlist  [setting FLAT_BLOCK_NETLIST], [llength $tiles] instances"
    say "constraints    [setting FLAT_SDC]"
    say "parasitics     $wires"
    say "clocks         $clocks"
    say ""
    say [format "%-8s %12s %14s" check "WNS (ps)" "TNS (ps)"]
    say [format "%-8s %12.1f %14.1f" setup $setup_wns $setup_tns]
    say [format "%-8s %12.1f %14.1f" hold $hold_wns $hold_tns]
    if {$setup_wns < 0} { lappend failures [format "setup slack %.1f ps" $setup_wns] }
    if {$hold_wns < 0} { lappend failures [format "hold slack %.1f ps" $hold_wns] }

    # Worst paths of each side, into the log
    foreach side {max min} {
        report_checks -path_delay $side -group_path_count 3 -format end
    }
    report_checks -path_delay max -format full_clock_expanded
    report_checks -path_delay min -format full_clock_expanded
} message]} {
    lappend failures $message
}

say ""
foreach failure $failures { say "FAIL $failure" }
if {[llength $failures]} {
    say "flat timing: FAIL"
    close $report
    exit 1
}
say "flat timing: PASS"
close $report
exit 0
