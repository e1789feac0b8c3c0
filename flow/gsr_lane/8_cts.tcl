# ============================================================================
# 8_cts.tcl -- clock tree and timing repair of the lane tile
# ============================================================================
source $::env(FLOW_COMMON)/util.tcl

load_kit_corners
read_db [stage_file 7_place.odb]
load_constraints

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    -clock [setting MIN_CLOCK_LAYER]-[setting MAX_ROUTING_LAYER]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The kit's clock wire estimate is far above M5's resistance, on which the
# trunks are routed.
set_wire_rc -clock -layer [setting CTS_WIRE_LAYER]
estimate_parasitics -placement

# The tool's skew bound (tool_options cts, from CTS_MAX_SKEW) keeps the tree
# from spending skew on data paths, so that the port registers stay near
# the mean arrival that the budgets count from.
clock_tree_synthesis -buf_list [setting CTS_BUFFERS] -root_buf [setting CTS_ROOT_BUFFER] \
    {*}[tool_options cts] \
    -sink_clustering_size [setting CTS_CLUSTER_SIZE] \
    -sink_clustering_max_diameter [setting CTS_CLUSTER_DIAMETER]

# ----------------------------------------------------------------------------
# Scan restitch by clock leaf
# ----------------------------------------------------------------------------
# The chains were stitched by place before the tree, so most hops changed
# clock gate, and the derate on the unshared tree paths asked for a hold
# cell or two on each. Each chain now takes its flops leaf by leaf. In the
# tree order the leaves follow the clock tree, which needs the arrivals of
# the built tree, and a lockup latch goes only where a hop's skew calls for
# one.
if {[setting SCAN_RESTITCH 0]} {
    source $::env(FLOW_COMMON)/restitch.tcl
    set restitch_options {}
    if {[setting SCAN_RESTITCH_ORDER bands] eq "tree"} {
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        set restitch_options [dict create order tree rise [setting SCAN_RESTITCH_RISE] \
            skew [setting SCAN_LOCKUP_SKEW] derate [setting SCAN_LOCKUP_DERATE]]
    }
    restitch::chains [setting SCAN_OUT_PORTS] [setting SCAN_LOCKUP_CELL] [setting SCAN_RESTITCH_BAND] \
        [setting SCAN_LOCKUP_SPAN] [report_file 8_cts_restitch.txt] $restitch_options
    detailed_placement -max_displacement [setting DPL_MAX_DISPLACEMENT]
}

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
load_clocked_constraints
set_wire_rc -clock -layer [setting CTS_WIRE_LAYER]
free_scan_enable
estimate_parasitics -placement

file delete [report_file 8_cts_clock.txt]
report_clock_corners [report_file 8_cts_clock.txt]
report_worst_slack -max -digits 1 >> [report_file 8_cts_clock.txt]
report_worst_slack -min -digits 1 >> [report_file 8_cts_clock.txt]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Flat timing at the top reads hold a few ps worse than the tile alone, so
# hold is repaired to HOLD_MARGIN, in the stages that HOLD_REPAIR_STAGES
# names.
repair_design -slew_margin [setting SLEW_MARGIN] -cap_margin [setting CAP_MARGIN]
repair_timing -setup -setup_margin [setting SETUP_MARGIN]
if {"cts" in [setting HOLD_REPAIR_STAGES]} {
    repair_timing -hold -hold_margin [setting HOLD_MARGIN] {*}[tool_options repair_hold]
}

detailed_placement -max_displacement [setting DPL_MAX_DISPLACEMENT]
check_placement -verbose

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    > [report_file 8_cts_setup.txt]
report_checks -path_delay min -group_path_count 10 -scenes fast > [report_file 8_cts_hold.txt]
report_clock_corners [report_file 8_cts_clock.txt]
report_net [get_nets -of_objects [get_ports [setting SCAN_ENABLE_PORT]]] > [report_file 8_cts_scan_enable.txt]

connect_supplies
save_stage 8_cts
report_stage 8_cts
