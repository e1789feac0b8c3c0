# ============================================================================
# util.tcl -- procedures shared by the layout stages
# ============================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    if {$default eq ""} { error "setting $name is not given" }
    return $default
}

proc stage_file {name} {
    return [file join [setting BUILD_DIR] $name]
}

proc report_file {name} {
    file mkdir [setting REPORTS_DIR]
    return [file join [setting REPORTS_DIR] $name]
}

# ----------------------------------------------------------------------------
# Loading
# ----------------------------------------------------------------------------
proc load_kit {} {
    read_lef [setting KIT_TECH_LEF]
    foreach lef [setting KIT_CELL_LEFS] { read_lef $lef }
    foreach lib [setting KIT_LIBS_SS] { read_liberty $lib }
}

proc load_constraints {} {
    read_sdc [setting FLOW_SDC]
    source [setting KIT_SET_RC]
}

proc load_netlist {netlist} {
    load_kit
    read_verilog $netlist
    link_design [setting TOP]
    load_constraints
}

proc load_stage {odb} {
    load_kit
    read_db $odb
    load_constraints
}

# ----------------------------------------------------------------------------
# Corners behind the clock tree
# ----------------------------------------------------------------------------
# From the clock tree on, SS and FF are timed together, so that setup and
# hold repairs see both corners.
proc load_kit_corners {} {
    define_corners slow fast
    read_lef [setting KIT_TECH_LEF]
    foreach lef [setting KIT_CELL_LEFS] { read_lef $lef }
    foreach lib [setting KIT_LIBS_SS] { read_liberty -corner slow $lib }
    foreach lib [setting KIT_LIBS_FF] { read_liberty -corner fast $lib }
}

# The SDC reads clock_tree_built, so its port budgets count from the mean
# arrival of the built tree.
proc load_clocked_constraints {} {
    set ::clock_tree_built 1
    load_constraints
    set_propagated_clock [all_clocks]
}

proc load_clocked_stage {odb} {
    load_kit_corners
    read_db $odb
    load_clocked_constraints
}

# Repairs time scan shift at the functional period with the scan enable
# left free. Case analysis would hide the chain links from hold repair, and
# a clock gate with SE held at 1 passes no edge to its registers.
# Sign-off holds the enable constant in both modes, so its own edges are
# never timed there; a false path keeps repairs off them.
proc free_scan_enable {} {
    set enable [get_ports [setting SCAN_ENABLE_PORT]]
    unset_case_analysis $enable
    set_false_path -from $enable
}

# Additions of the tools to a stage, from FLOW_HOOKS/<stage>.tcl
proc run_hooks {name} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $hook]} { source $hook }
}

# Options that only the layout tool takes: FLOW_HOOKS/options.tcl fills
# tool_options(STEP) with the words that a step adds to its command,
# substituted when the step asks, so that they may name its settings.
proc tool_options {step} {
    if {![array exists ::tool_options]} {
        array set ::tool_options {}
        run_hooks options
    }
    if {[info exists ::tool_options($step)]} { return [subst $::tool_options($step)] }
    return {}
}

proc save_stage {name} {
    run_hooks $name
    write_db [stage_file $name.odb]
    write_def [stage_file $name.def]
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
}

# Number of supply pins of placed cells that are on no net or on the wrong one
proc count_unconnected_supplies {} {
    set bad 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} { incr bad }
        }
    }
    return $bad
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Cell area over core area, taps included and fill left out
proc core_utilization {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} continue
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    return [expr {100.0 * $cell_area / $core_area}]
}

# Skew and latency at each corner alone, added to the file
proc report_clock_corners {path} {
    foreach scene [sta::scenes] {
        set handle [open $path a]
        puts $handle "corner [$scene name]"
        close $handle
        report_clock_skew -scenes [$scene name] -digits 1 >> $path
        report_clock_latency -scenes [$scene name] -digits 1 >> $path
    }
}

# Logic cells by threshold flavour, from the master's suffix; taps, fill
# and decaps are left out
proc vt_mix {} {
    set mix [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { dict incr mix $vt }
    }
    return $mix
}

proc report_vt_mix {handle} {
    set mix [vt_mix]
    set total [tcl::mathop::+ {*}[dict values $mix]]
    if {$total == 0} return
    dict for {vt count} $mix {
        puts $handle [format "vt %-2s       %6d cells %5.1f %%" $vt $count [expr {100.0 * $count / $total}]]
    }
}

proc report_stage {name} {
    set path [report_file $name.rpt]
    set handle [open $path w]
    puts $handle "stage       $name"
    puts $handle "instances   [llength [[ord::get_db_block] getInsts]]"
    puts $handle [format "utilization %.2f %%" [core_utilization]]
    report_vt_mix $handle
    if {[sta::network_is_linked] && [llength [sta::scenes]] > 1} {
        foreach scene [sta::scenes] {
            set corner [$scene name]
            puts $handle [format "%-6s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" $corner \
                [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
                [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
        }
    }
    close $handle
    report_design_area >> $path
    if {[sta::network_is_linked]} {
        report_worst_slack -max -digits 1 >> $path
        report_tns -max -digits 1 >> $path
        report_worst_slack -min -digits 1 >> $path
    }
}
