# ============================================================================
# 5_1_gpl.tcl -- global placement of the lane tile
# ============================================================================
source $::env(FLOW_COMMON)/util.tcl

load_stage [stage_file 4_pdn.odb]

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    -clock [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

set options [list -density [setting PLACE_DENSITY]]
if {[setting GPL_TIMING_DRIVEN]} { lappend options -timing_driven }
if {[setting GPL_ROUTABILITY_DRIVEN]} { lappend options -routability_driven }
global_placement {*}$options

save_stage 5_1_gpl
report_stage 5_1_gpl
