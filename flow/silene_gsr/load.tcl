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

# The flow may leave scan_en free (FLOW_SCAN_FREE), so that the chains
# get hold repair. Behind the tree the port budgets count from the
# mean clock arrival at the registers.
proc read_constraints {} {
    if {[setting FLOW_SCAN_FREE 0]} { set ::env(SDC_SCAN_FREE) 1 }
    if {[setting FLOW_CLOCK_TREE_BUILT 0]} { set ::clock_tree_built 1 }
    read_sdc [setting FLOW_SDC]
    if {[setting FLOW_CLOCK_TREE_BUILT 0]} {
        set_propagated_clock [all_clocks]
    } else {
        tile_ideal_latency
    }
}

# Before the tree the clocks are ideal, but a tile's arcs count its own
# insertion delay from its clock pin (211.6 ps at SS on the power candidate,
# 164.6 ps on release 1.2), so that every path from a tile read that much
# late, and every path into one that much early, and the repair rebuffered
# the first kind for a lateness that the tree, balanced to that insertion,
# takes back. With FLOW_TILE_IDEAL_LATENCY 1 the tiles' clock pins take the
# negative of the view's insertion as ideal latency until the tree is built.
proc tile_clock_pins {} {
    set pins {}
    foreach cell [get_cells -quiet *] {
        if {[get_property $cell ref_name] eq "gsr_lane"} {
            lappend pins [get_pins -of_objects $cell -filter "name == clk"]
        }
    }
    return $pins
}

proc view_insertion {path} {
    set handle [open $path r]
    set text [read $handle]
    close $handle
    set at [string first max_clock_tree_path $text]
    if {$at < 0 || ![regexp {values\s*\(\s*"\s*([-0-9.eE+]+)} [string range $text $at end] -> value]} {
        stage_fail "no max_clock_tree_path in $path"
    }
    return $value
}

proc tile_ideal_latency {} {
    if {![setting FLOW_TILE_IDEAL_LATENCY 0]} return
    set pins [tile_clock_pins]
    if {[llength $pins] == 0} return
    set_clock_latency [expr {-[view_insertion [setting TILE_LIB]]}] $pins
}

# The SDC takes the port budgets' reference pin from the clock arrivals at
# the moment it is read, and load_stage reads it before any wire is in the
# timer. It is read again once the wires are estimated or extracted, as
# sign-off reads it behind its parasitics, and the parasitics are then
# loaded again, because the timer applies an output load that is set after
# them only once they are read anew.
proc port_reference {parasitics} {
    read_constraints
    uplevel 1 $parasitics
}

# With FLOW_LIBS_FF given, the session holds the slow corner (ss) and the
# fast one (ff), so that repairs see setup and hold together.
proc load_libraries {} {
    set fast [setting FLOW_LIBS_FF none]
    if {$fast eq "none"} {
        foreach lib [setting FLOW_LIBS] { read_liberty $lib }
        return
    }
    define_corners ss ff
    foreach lib [setting FLOW_LIBS] { read_liberty -corner ss $lib }
    foreach lib $fast { read_liberty -corner ff $lib }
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

# Options that only the layout tool takes, from FLOW_HOOKS/options.tcl,
# substituted when the step asks
proc tool_options {step} {
    if {![array exists ::tool_options]} {
        array set ::tool_options {}
        if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/options.tcl]} {
            source $::env(FLOW_HOOKS)/options.tcl
        }
    }
    if {[info exists ::tool_options($step)]} { return [subst $::tool_options($step)] }
    return {}
}

# Extracted parasitics go to the timer through a SPEF file.
proc extracted_parasitics {spef} {
    extract_parasitics -ext_model_file [setting FLOW_RCX]
    write_spef $spef
    read_spef $spef
}

proc save_stage {} {
    set out [setting FLOW_OUT]
    write_db $out.odb
    write_def $out.def
}

set_thread_count [setting FLOW_THREADS 8]
file mkdir [setting FLOW_REPORTS]
