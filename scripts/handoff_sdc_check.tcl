# ============================================================================
# handoff_sdc_check.tcl -- hand-off SDC read alone, slack against its source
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

proc say {line} {
    puts $line
    puts $::report $line
}

# Runs a command and fails on any warning or error that it prints.
proc quiet {what command} {
    if {[catch { tee -variable text -quiet $command } message]} { error "$what: $message" }
    set messages [lsearch -all -inline -regexp [split $text \n] {(?i)warning|error}]
    if {[llength $messages]} {
        foreach line $messages { puts $::report "  $line" }
        error "$what: [llength $messages] warnings or errors, the first: [lindex $messages 0]"
    }
}

# Worst slack in ps over the paths that the options select, or "none"
proc worst {side args} {
    set worst none
    foreach end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# Lines of check_setup, sorted
proc constraint_check {} {
    tee -variable text -quiet {check_setup -verbose}
    lsort [lsearch -all -inline -not -regexp [split $text \n] {^\s*$}]
}

# Worst slacks, with the worst port paths into the log
proc slacks {} {
    set ports [concat [all_inputs -no_clocks] [all_outputs]]
    foreach side {max min} {
        report_checks -path_delay $side -through $ports -format full_clock_expanded -digits 2
    }
    dict create \
        setup      [worst max] \
        hold       [worst min] \
        "port setup" [worst max -through $ports] \
        "port hold"  [worst min -through $ports]
}

# Every command of the hand-off SDC must be a constraint, so that it reads
# the same in any timer: no source, no variable and no condition.
proc standalone {path} {
    set in [open $path r]
    set text [read $in]
    close $in
    set command ""
    set number 0
    foreach line [split $text \n] {
        incr number
        append command $line \n
        if {[string match {*\\} $line] || ![info complete $command]} continue
        set word [lindex [regexp -inline {^\s*([^\s\\]*)} $command] 1]
        set command ""
        if {$word eq "" || [string index $word 0] eq "#"} continue
        if {![regexp {^(create_clock|create_generated_clock|current_design|group_path|set_[a-z_]+)$} $word]} {
            error "$path line $number: '$word' is no constraint"
        }
    }
    if {$command ne ""} { error "$path ends inside a command" }
}

proc design {} {
    foreach lef [setting HANDOFF_LEFS] { read_lef [need_file $lef] }
    foreach lib [setting HANDOFF_LIBS] { read_liberty [need_file $lib] }
    read_verilog [need_file [setting HANDOFF_NETLIST]]
    link_design [setting HANDOFF_TOP]
}

proc parasitics {} {
    quiet "parasitics" [list read_spef [need_file [setting HANDOFF_SPEF]]]
}

# Analysis settings of sign-off, outside the SDC
proc analysis {} {
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}

set report_path [setting HANDOFF_REPORT]
file mkdir [file dirname $report_path]
set report [open $report_path w]
set failures {}

if {[catch {
    set top       [setting HANDOFF_TOP]
    set mode      [setting HANDOFF_MODE]
    set corner    [setting HANDOFF_CORNER]
    set sdc       [need_file [setting HANDOFF_SDC]]
    set original  [setting HANDOFF_SOURCE none]
    set tolerance [setting HANDOFF_TOLERANCE 2.0]

    say "Hand-off SDC of $top, $mode mode at $corner"
    say ""
    say "hand-off SDC  $sdc"
    say "netlist       [setting HANDOFF_NETLIST]"
    say "parasitics    [setting HANDOFF_SPEF]"
    say ""

    # ------------------------------------------------------------------------
    # Hand-off SDC alone
    # ------------------------------------------------------------------------
    # The abstracts are read only for the source's port budgets below. The
    # hand-off SDC needs nothing beyond the Liberty, netlist and SPEF.
    standalone $sdc
    design
    parasitics
    quiet "hand-off SDC" [list read_sdc $sdc]
    analysis
    set handoff_setup [constraint_check]
    set handoff [slacks]

    # ------------------------------------------------------------------------
    # Source SDC in the same session
    # ------------------------------------------------------------------------
    # The timer drops every constraint and the parasitics but keeps the
    # netlist. The source is read as sign-off reads it, with the flow's
    # switches off and the tree built.
    if {$original ne "none"} {
        sta::clear_sta
        parasitics
        foreach switch {SDC_SCAN_FREE SDC_NO_DRIVING_CELL} { unset -nocomplain ::env($switch) }
        set ::clock_tree_built 1
        read_sdc [need_file $original]
        set_propagated_clock [all_clocks]
        analysis
        set source [slacks]
        set source_setup [constraint_check]
        say "source SDC    $original"
        foreach key [lsort [array names ::clock_arrival::chosen]] {
            lassign [split $key ,] clock pin
            say "              $clock counts from $pin at this corner"
        }
        say ""
    }

    # ------------------------------------------------------------------------
    # Constraint check
    # ------------------------------------------------------------------------
    # The hand-off SDC may leave nothing unconstrained that its source
    # constrains. Without a source it must leave nothing at all.
    if {$original eq "none"} { set source_setup {} }
    if {$handoff_setup ne $source_setup} {
        foreach line [lrange $handoff_setup 0 9] { puts $report "  $line" }
        lappend failures "check_setup gives [llength $handoff_setup] lines, the source [llength $source_setup]"
    } elseif {[llength $handoff_setup]} {
        say "check_setup   the same [llength $handoff_setup] lines as the source, the first:"
        say "              [lindex $handoff_setup 0]"
    } else {
        say "check_setup   clean"
    }
    say ""

    # ------------------------------------------------------------------------
    # Slack
    # ------------------------------------------------------------------------
    say [format "%-12s %14s %14s %12s" check "hand-off (ps)" "source (ps)" "difference"]
    dict for {check value} $handoff {
        if {$value eq "none"} { lappend failures "no path for $check" }
        if {$original eq "none"} {
            say [format "%-12s %14s" $check [expr {$value eq "none" ? $value : [format %.1f $value]}]]
            continue
        }
        set other [dict get $source $check]
        if {$value eq "none" || $other eq "none"} {
            say [format "%-12s %14s %14s" $check $value $other]
            if {$value ne $other} { lappend failures "$check is timed in one SDC only" }
            continue
        }
        set difference [expr {$value - $other}]
        say [format "%-12s %14.1f %14.1f %12.1f" $check $value $other $difference]
        if {abs($difference) > $tolerance} {
            lappend failures [format "%s slack differs by %.1f ps, more than %.1f" $check $difference $tolerance]
        }
    }
} message]} {
    lappend failures $message
}

say ""
foreach failure $failures { say "FAIL $failure" }
if {[llength $failures]} {
    say "hand-off SDC: FAIL"
    close $report
    exit 1
}
say "hand-off SDC: PASS"
close $report
exit 0
