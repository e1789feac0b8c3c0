# ============================================================================
# 7_place.tcl -- detailed placement of the lane tile
# ============================================================================
source $::env(FLOW_COMMON)/util.tcl

load_stage [stage_file 6_repair.odb]

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    -clock [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]

detailed_placement -max_displacement [setting DPL_MAX_DISPLACEMENT]
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    > [report_file 7_place_setup.txt]
report_checks -path_delay min -group_path_count 10 > [report_file 7_place_hold.txt]

save_stage 7_place
write_verilog -remove_cells [list [setting KIT_TAP_CELL]] [stage_file 7_place.v]
report_stage 7_place
