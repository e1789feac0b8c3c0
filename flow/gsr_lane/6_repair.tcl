# ============================================================================
# 6_repair.tcl -- port buffers and electrical repair after placement
# ============================================================================
source $::env(FLOW_COMMON)/util.tcl

load_stage [stage_file 5_2_stitch.odb]

set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
    -clock [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER]
estimate_parasitics -placement

buffer_ports -buffer_cell [setting PORT_BUFFER]

# buffer_ports leaves out inputs under case analysis, so the mode ports get
# their port buffers here, just inside their pins.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach port [setting CASE_PORTS] {
    set box [[[ord::get_db_block] findBTerm $port] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {[$box yMax] / double($dbu) + 1.0}]
    insert_buffer -net $port -buffer_cell [setting PORT_BUFFER] -location [list $x $y] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
# The scan enable is held by case analysis in functional mode, and the
# layout tool leaves such nets alone unless told (repair_design_held); it
# reaches every flop and clock gate.
repair_design {*}[tool_options repair_design_held] -slew_margin [setting SLEW_MARGIN] -cap_margin [setting CAP_MARGIN] \
    -max_wire_length [setting MAX_WIRE_LENGTH]

connect_supplies
save_stage 6_repair
report_stage 6_repair
