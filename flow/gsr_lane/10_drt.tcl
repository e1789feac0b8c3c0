# ============================================================================
# 10_drt.tcl -- fill and detailed route of the lane tile
# ============================================================================
source $::env(FLOW_COMMON)/util.tcl

load_clocked_stage [stage_file 9_grt.odb]
free_scan_enable

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill goes in ahead of the router, so that decap metal is routed around.
filler_placement [setting FILL_CELLS]
connect_supplies
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
    -top_routing_layer [setting MAX_ROUTING_LAYER] \
    -droute_end_iter [setting DRT_END_ITER] \
    -output_drc [report_file 10_drt_drc.rpt] -verbose 1


# The database is saved before extraction, which drops the router's patches.
connect_supplies
save_stage 10_drt

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file [setting KIT_RCX]
write_spef [stage_file 10_drt.spef]
read_spef [stage_file 10_drt.spef]

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    > [report_file 10_drt_setup.txt]
report_checks -path_delay min -group_path_count 10 -scenes fast > [report_file 10_drt_hold.txt]
file delete [report_file 10_drt_clock.txt]
report_clock_corners [report_file 10_drt_clock.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 10_drt_electrical.txt]
report_stage 10_drt
