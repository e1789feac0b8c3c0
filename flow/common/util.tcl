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

# Additions of the tools to a stage, from FLOW_HOOKS/<stage>.tcl
proc run_hooks {name} {
    if {![info exists ::env(FLOW_HOOKS)]} return
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $hook]} { source $hook }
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

proc report_stage {name} {
    set path [report_file $name.rpt]
    set handle [open $path w]
    puts $handle "stage       $name"
    puts $handle "instances   [llength [[ord::get_db_block] getInsts]]"
    puts $handle [format "utilization %.2f %%" [core_utilization]]
    close $handle
    report_design_area >> $path
    if {[sta::network_is_linked]} {
        report_worst_slack -max -digits 1 >> $path
        report_tns -max -digits 1 >> $path
        report_worst_slack -min -digits 1 >> $path
    }
}
