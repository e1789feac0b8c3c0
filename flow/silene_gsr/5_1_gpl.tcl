# ============================================================================
# 5_1_gpl.tcl -- timing-driven global placement of the top
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage
set_dont_use [setting FLOW_DONT_USE]
set_routing_layers -signal [setting FLOW_ROUTING_LAYERS] -clock [setting FLOW_ROUTING_LAYERS]

# The netlist stays as synthesis wrote it, because the scan stitching after
# this step expects the chain ports still wired straight to the tiles.
global_placement -timing_driven -density [setting GPL_DENSITY] \
    -pad_left [setting GPL_PAD] -pad_right [setting GPL_PAD] \
    -keep_resize_below_overflow 0

estimate_parasitics -placement
report_worst_slack -max > [setting FLOW_REPORTS]/global_place_slack.txt
report_tns >> [setting FLOW_REPORTS]/global_place_slack.txt

save_stage
