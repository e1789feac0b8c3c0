# ============================================================================
# views.tcl -- abstract and timing view of the lane tile for the top
# ============================================================================
source $::env(FLOW_COMMON)/util.tcl

set view [setting VIEW]

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer up to M5 is blocked over the tile but for the pins, the M5
# straps among them.
if {$view eq "lef"} {
    load_kit
    read_db [stage_file final.odb]
    write_abstract_lef -bloat_occupied_layers [setting VIEW_OUT]
    exit
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------
# One corner a session, or the view would take the slow clock-to-output.
# The SDC comes without its driving cell (SDC_NO_DRIVING_CELL), which would
# be counted into every arc. The scan enable is left free, so the view keeps
# the scan arcs and the top's own modes decide.
#
# test_mode stays at 0. Set, it passes rst straight to every register, and
# that arc (545 ps of setup at SS) would stand for rst in the top's
# functional mode too. The top raises test_mode only in shift, where the
# registers take their scan input and the reset arc carries no data.
read_lef [setting KIT_TECH_LEF]
foreach lef [setting KIT_CELL_LEFS] { read_lef $lef }
foreach lib [setting VIEW_LIBS] { read_liberty $lib }
read_db [stage_file final.odb]
load_clocked_constraints
unset_case_analysis [get_ports scan_en]
read_spef [stage_file final.spef]

write_timing_model -library_name [setting TOP]_$view -cell_name [setting TOP] [setting VIEW_OUT]
