# ============================================================================
# 9_grt.tcl -- global route and timing repair of the lane tile
# ============================================================================
source $::env(FLOW_COMMON)/util.tcl

load_clocked_stage [stage_file 8_cts.odb]
free_scan_enable

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    -clock [setting MIN_CLOCK_LAYER]-[setting MAX_ROUTING_LAYER]
set_wire_rc -clock -layer [setting CTS_WIRE_LAYER]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
set_global_routing_layer_adjustment [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    [setting GRT_ADJUSTMENT]
global_route -congestion_report_file [report_file 9_grt_congestion.rpt] -verbose

estimate_parasitics -global_routing
report_stage 9_grt_before_repair

# ----------------------------------------------------------------------------
# Timing repair on the global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design -slew_margin [setting SLEW_MARGIN] -cap_margin [setting CAP_MARGIN]
repair_timing -setup -setup_margin [setting SETUP_MARGIN]
if {"grt" in [setting HOLD_REPAIR_STAGES]} {
    repair_timing -hold -hold_margin [setting HOLD_MARGIN] {*}[tool_options repair_hold]
}
detailed_placement -max_displacement [setting DPL_MAX_DISPLACEMENT]
global_route -end_incremental -congestion_report_file [report_file 9_grt_congestion.rpt]

check_placement -verbose
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# The kit's technology LEF states no antenna rule, so the check is expected
# to find nothing, and a finding stops the flow.
set antennas [check_antennas -report_file [report_file 9_grt_antenna.txt]]
if {$antennas > 0} { error "global route: $antennas antenna violations" }

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    > [report_file 9_grt_setup.txt]
report_checks -path_delay min -group_path_count 10 -scenes fast > [report_file 9_grt_hold.txt]
file delete [report_file 9_grt_clock.txt]
report_clock_corners [report_file 9_grt_clock.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 9_grt_electrical.txt]

connect_supplies
save_stage 9_grt
report_stage 9_grt
