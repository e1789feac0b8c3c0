# ============================================================================
# load.tcl -- settings and design loading for the top's stages
# ============================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    if {$default eq ""} { error "$name is not set" }
    return $default
}

proc stage_fail {message} {
    puts "FLOW ERROR: $message"
    exit 1
}

# The flow may leave scan_en and test_mode free (FLOW_SCAN_FREE), so that
# shift paths stay in view.
proc read_constraints {} {
    if {[setting FLOW_SCAN_FREE 0]} { set ::env(SDC_SCAN_FREE) 1 }
    read_sdc [setting FLOW_SDC]
}

proc load_libraries {} {
    foreach lib [setting FLOW_LIBS] { read_liberty $lib }
}

proc load_views {} {
    read_lef [setting FLOW_TECH_LEF]
    foreach lef [setting FLOW_LEFS] { read_lef $lef }
    load_libraries
}

# Each stage after the floorplan starts from the saved database.
proc load_stage {} {
    load_libraries
    read_db [setting FLOW_IN]
    read_constraints
    source [setting FLOW_SET_RC]
}

proc save_stage {} {
    set out [setting FLOW_OUT]
    write_db $out.odb
    write_def $out.def
}

set_thread_count [setting FLOW_THREADS 8]
file mkdir [setting FLOW_REPORTS]
