# ============================================================================
# 8_2_repair.tcl -- setup and hold repair behind the clock tree
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clocks.tcl]

# Both corners are loaded, the constraints are read with the tree built, and
# scan_en and test_mode are left free, so that shift paths get hold repair.
load_stage
set_dont_use [setting FLOW_DONT_USE]
# The kit's bar on its weak cells also bars its hold delay cells, which
# take a third of the buffers that hold repair needs otherwise.
unset_dont_use [get_lib_cells [lmap cell [setting HOLD_CELLS] { string cat */ $cell }]]
set_routing_layers -signal [setting FLOW_ROUTING_LAYERS] -clock [setting CTS_CLOCK_LAYERS]
estimate_parasitics -placement
port_reference {estimate_parasitics -placement}

set reports [setting FLOW_REPORTS]
# Worst setup and hold slack at each corner, in ps
proc worst {side scene} {
    tee -variable text -quiet [list report_checks -path_delay $side -corner $scene -format slack_only]
    if {![regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value]} { return "none" }
    return $value
}
proc slack_line {label} {
    set line $label
    foreach scene [scene_names] {
        append line [format "  %s setup %8s hold %8s" $scene [worst max $scene] [worst min $scene]]
    }
    puts "repair: $line"
    return $line
}
set history [list [slack_line "after tree  "]]

# ----------------------------------------------------------------------------
# Slew and load
# ----------------------------------------------------------------------------
repair_design -slew_margin [setting REPAIR_SLEW_MARGIN] -cap_margin [setting REPAIR_CAP_MARGIN] \
    -max_wire_length [setting REPAIR_MAX_WIRE_LENGTH]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup, then hold
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin [setting CTS_SETUP_MARGIN]
lappend history [slack_line "setup repair"]
if {"cts" in [setting HOLD_REPAIR_STAGES]} {
    repair_timing -hold -hold_margin [setting CTS_HOLD_MARGIN] -max_buffer_percent [setting CTS_HOLD_BUFFERS] \
        {*}[tool_options repair_hold]
}
lappend history [slack_line "hold repair "]
detailed_placement
if {[catch {check_placement -verbose} result]} { stage_fail "placement is not legal after repair: $result" }

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
lappend history [slack_line "legalized   "]
set handle [open $reports/cts_repair.txt w]
puts $handle "tile_views  [setting TILE_VIEWS]"
foreach line $history { puts $handle $line }
close $handle
report_clock_arrivals $reports/cts_repair_arrivals.txt
report_tns > $reports/cts_repair_tns.txt
foreach scene [scene_names] {
    report_checks -path_delay max -corner $scene -group_path_count 10 -format full_clock_expanded > $reports/cts_repair_setup_$scene.txt
    report_checks -path_delay min -corner $scene -group_path_count 10 -format full_clock_expanded > $reports/cts_repair_hold_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_repair_electrical.txt

save_stage
