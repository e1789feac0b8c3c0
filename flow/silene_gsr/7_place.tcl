# ============================================================================
# 7_place.tcl -- legal placement and placed timing of the top
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage
set_dont_use [setting FLOW_DONT_USE]
set_routing_layers -signal [setting FLOW_ROUTING_LAYERS] -clock [setting FLOW_ROUTING_LAYERS]

detailed_placement
improve_placement
detailed_placement

# Slews that the last moves left over the limit are mended in place.
estimate_parasitics -placement
repair_design -case_ports -max_wire_length [setting REPAIR_MAX_WIRE_LENGTH]
detailed_placement
if {[catch {check_placement -verbose} result]} { stage_fail "placement is not legal: $result" }

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
set reports [setting FLOW_REPORTS]
report_worst_slack -max > $reports/place_slack.txt
report_tns >> $reports/place_slack.txt
report_worst_slack -min >> $reports/place_slack.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
report_design_area > $reports/place_area.txt
check_setup -verbose > $reports/place_check_setup.txt

save_stage
write_verilog -remove_cells [list [setting FLOW_TAP_CELL]] [setting FLOW_OUT].v
