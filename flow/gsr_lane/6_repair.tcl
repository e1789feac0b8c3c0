# ============================================================================
# 6_repair.tcl -- port buffers and electrical repair after placement
# ============================================================================
source $::env(FLOW_COMMON)/util.tcl

load_stage [stage_file 5_2_stitch.odb]

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    -clock [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
estimate_parasitics -placement

buffer_ports -buffer_cell [setting PORT_BUFFER]
# The scan enable is held by case analysis in functional mode, so it is
# buffered by -case_ports; it reaches every flop and clock gate.
repair_design -case_ports -slew_margin [setting SLEW_MARGIN] -cap_margin [setting CAP_MARGIN] \
    -max_wire_length [setting MAX_WIRE_LENGTH]

connect_supplies
save_stage 6_repair
report_stage 6_repair
