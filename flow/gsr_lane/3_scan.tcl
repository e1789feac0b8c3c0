# ============================================================================
# 3_scan.tcl -- swap register cells for their scan twins
# ============================================================================
source $::env(FLOW_COMMON)/util.tcl
source $::env(FLOW_COMMON)/scan.tcl

load_stage [stage_file 2_floorplan.odb]

scan_swap_flops [setting KIT_SCAN_PAIRS] [setting SCAN_ENABLE_PORT]

save_stage 3_scan
report_stage 3_scan
