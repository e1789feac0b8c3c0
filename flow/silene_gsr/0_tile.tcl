# ============================================================================
# 0_tile.tcl -- abstract and timing model of the placed lane tile
# ============================================================================
# Stands in for the tile's signed views until its own flow writes them. Its
# figures are estimates from a placement and a tree that is not kept. Each
# corner is written in a session of its own, because with several corners
# loaded every model takes the slow clock-to-output.

source [file join [file dirname [info script]] load.tcl]

read_lef [setting FLOW_TECH_LEF]
foreach lef [setting KIT_CELL_LEFS] { read_lef $lef }
foreach lib [setting TILE_KIT_LIBS] { read_liberty $lib }
read_db [setting TILE_DB]

# The abstract would count the port driver into every arc.
set ::env(SDC_NO_DRIVING_CELL) 1
read_sdc [setting TILE_SDC]
source [setting FLOW_SET_RC]

# A tree built in this session alone gives the model a clock pin of one
# buffer and an insertion delay near the routed tile's.
clock_tree_synthesis
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set out [setting FLOW_OUT]
set corner [setting TILE_CORNER]
write_abstract_lef -bloat_occupied_layers $out.lef
write_timing_model -library_name gsr_lane_$corner -cell_name gsr_lane ${out}_$corner.lib
