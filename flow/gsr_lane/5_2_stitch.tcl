# ============================================================================
# 5_2_stitch.tcl -- scan chains stitched by location
# ============================================================================
source $::env(FLOW_COMMON)/util.tcl
source $::env(FLOW_COMMON)/scan.tcl

load_stage [stage_file 5_1_gpl.odb]

scan_stitch [setting SCAN_IN_PORTS] [setting SCAN_OUT_PORTS] \
    [setting SCAN_STRIP_WIDTH] [setting SCAN_NO_END]

save_stage 5_2_stitch
report_stage 5_2_stitch
