# ============================================================================
# 9_1_grt.tcl -- global route and repair on its wires
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clocks.tcl]

load_stage
set_dont_use [setting FLOW_DONT_USE]
unset_dont_use [get_lib_cells [lmap cell [setting HOLD_CELLS] { string cat */ $cell }]]
set_routing_layers -signal [setting FLOW_ROUTING_LAYERS] -clock [setting CTS_CLOCK_LAYERS]
set reports [setting FLOW_REPORTS]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The tiles block M1 to M5, so the channels and M6 and M7 above the tiles
# carry the broadcast, reduction and cache buses. A route that ends with
# overflow stops the stage.
foreach {layer share} [string map {: " "} [setting GRT_ADJUSTMENT]] {
    set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose

estimate_parasitics -global_routing
port_reference {estimate_parasitics -global_routing}
proc worst {side} {
    tee -variable text -quiet [list report_worst_slack -$side -digits 1]
    regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value
    return $value
}
set before [list [worst max] [worst min]]

# ----------------------------------------------------------------------------
# Repair on the routed estimate
# ----------------------------------------------------------------------------
# No electrical repair here: on these wires it buffered 16,000 nets that
# break no limit, and the placement repair left none broken. Setup repair
# keeps the hold buffers of the tree stage.
global_route -start_incremental
repair_timing -setup -skip_buffer_removal -setup_margin [setting GRT_SETUP_MARGIN]
if {"grt" in [setting HOLD_REPAIR_STAGES]} {
    repair_timing -hold -hold_margin [setting GRT_HOLD_MARGIN] -max_buffer_percent [setting CTS_HOLD_BUFFERS] \
        {*}[tool_options repair_hold]
}
detailed_placement
global_route -end_incremental
if {[catch {check_placement -verbose} result]} { stage_fail "placement is not legal after repair: $result" }

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF states no antenna rules, so the check must find
# nothing. A finding stops the stage.
set antennas [check_antennas -report_file $reports/grt_antennas.rpt]
if {$antennas} { stage_fail "$antennas nets break antenna rules after global route" }

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
set handle [open $reports/grt_slack.txt w]
puts $handle "tile_views        [setting TILE_VIEWS]"
puts $handle [format "before repair     setup %s hold %s" {*}$before]
puts $handle [format "after repair      setup %s hold %s" [worst max] [worst min]]
close $handle
report_tns >> $reports/grt_slack.txt
report_clock_arrivals $reports/grt_arrivals.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/grt_electrical.txt
report_design_area > $reports/grt_area.txt

save_stage
write_guides [setting FLOW_OUT].guide
