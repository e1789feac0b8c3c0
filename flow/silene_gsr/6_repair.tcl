# ============================================================================
# 6_repair.tcl -- port buffers, electrical and setup repair after placement
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage
set_dont_use [setting FLOW_DONT_USE]
set_routing_layers -signal [setting FLOW_ROUTING_LAYERS] -clock [setting FLOW_ROUTING_LAYERS]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell [setting REPAIR_PORT_BUFFER]

# ----------------------------------------------------------------------------
# Slew, load and fanout
# ----------------------------------------------------------------------------
# scan_en and test_mode are constant in functional mode, yet they still need
# a buffer tree for shift.
repair_design -case_ports -slew_margin [setting REPAIR_SLEW_MARGIN] -cap_margin [setting REPAIR_CAP_MARGIN] \
    -max_wire_length [setting REPAIR_MAX_WIRE_LENGTH]

# The new buffers are legalized before timing is judged, because in the
# narrow channels legalization can move them far.
detailed_placement

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin [setting REPAIR_SETUP_MARGIN] -copy_registers [setting REPAIR_COPY_REGISTERS]
detailed_placement

# Legalization after setup repair can leave a few slews over the limit, so
# the electrical repair runs once more.
estimate_parasitics -placement
repair_design -case_ports -slew_margin [setting REPAIR_SLEW_MARGIN] -cap_margin [setting REPAIR_CAP_MARGIN] \
    -max_wire_length [setting REPAIR_MAX_WIRE_LENGTH]
detailed_placement

estimate_parasitics -placement
report_worst_slack -max > [setting FLOW_REPORTS]/repair_slack.txt
report_tns >> [setting FLOW_REPORTS]/repair_slack.txt

save_stage
