# ============================================================================
# final.tcl -- final database, netlist and parasitics of the lane tile
# ============================================================================
source $::env(FLOW_COMMON)/util.tcl

load_clocked_stage [stage_file [setting FINAL_FROM].odb]
free_scan_enable

check_placement -verbose
connect_supplies
set unconnected [count_unconnected_supplies]
if {$unconnected > 0} { error "final: $unconnected supply pins are on no supply net" }

# The database is written before extraction, which drops the router's
# patches.
save_stage final
write_verilog -remove_cells [concat [setting KIT_TAP_CELL] [setting FILL_CELLS]] [stage_file final.v]

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file [setting KIT_RCX]
write_spef [stage_file final.spef]
read_spef [stage_file final.spef]

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    > [report_file final_setup.txt]
report_checks -path_delay min -group_path_count 10 -scenes fast > [report_file final_hold.txt]
file delete [report_file final_clock.txt]
report_clock_corners [report_file final_clock.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file final_electrical.txt]
report_power -corner slow > [report_file final_power.txt]
drt::check_drc -output_file [report_file final_drc.rpt]
report_stage final
