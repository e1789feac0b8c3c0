# ============================================================================
# views.tcl -- abstract and timing views of the top for hand-off
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

set view [setting VIEW]
set out  [setting VIEW_OUT]

read_lef [setting FLOW_TECH_LEF]
foreach lef [setting FLOW_LEFS] { read_lef $lef }

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
# Every layer up to M9 is blocked over the block but for the pins. The M9
# straps of the mesh are the supply pins, so a bump can land on any of them.
if {$view eq "lef"} {
    read_db [setting FLOW_IN]
    write_abstract_lef -bloat_occupied_layers $out
    exit
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------
# One corner a session, or the FF view would take the SS clock-to-output.
# The SRAM has a single view, which the SDC derates at every corner.
foreach lib [setting VIEW_LIBS] { read_liberty $lib }
read_db [setting FLOW_IN]

# The SDC comes without its driving cell (SDC_NO_DRIVING_CELL), which would
# be counted into every arc. The scan enable is left free (FLOW_SCAN_FREE),
# so the view keeps the scan arcs and the parent's own modes decide. The SDC
# holds test_mode at 0 in any case, which keeps the tiles' reset bypass off.
read_constraints

# The kit's extraction rules hold a single corner, so every view reads the
# flow's own final.spef and only the cells change with the corner.
read_spef [setting VIEW_SPEF]

write_timing_model -library_name [setting TOP]_$view -cell_name [setting TOP] $out
