# ============================================================================
# 4_pdn.tcl -- power grid of the lane tile
# ============================================================================
source $::env(FLOW_COMMON)/util.tcl

load_stage [stage_file 3_scan.odb]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Rails and straps
# ----------------------------------------------------------------------------
# M1 and M2 rails follow the rows. M5 straps, VDD and VSS in pairs, are the
# tile's supply pins; the top reaches them from M6. The straps' offset puts
# the middle of a gap between pairs at the middle of the die, where the
# clock pin comes in.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_middle [expr {([[$block getDieArea] xMax] + [[$block getDieArea] xMin]) / 2.0 / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]

set width   [setting PDN_STRAP_WIDTH]
set spacing [setting PDN_STRAP_SPACING]
set pitch   [setting PDN_STRAP_PITCH]
set pair    [expr {2 * $width + $spacing}]
set gap_middle [expr {$pair + ($pitch - $pair) / 2.0}]
set offset [expr {fmod($die_middle - $core_left - $gap_middle + 10 * $pitch, $pitch)}]
set offset [expr {0.012 * round($offset / 0.012)}]

define_pdn_grid -name core -voltage_domains CORE -pins [setting PDN_STRAP_LAYER]
add_pdn_stripe -grid core -layer M1 -width [setting PDN_RAIL_WIDTH] -followpins
add_pdn_stripe -grid core -layer M2 -width [setting PDN_RAIL_WIDTH] -followpins
add_pdn_stripe -grid core -layer [setting PDN_STRAP_LAYER] -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 [setting PDN_STRAP_LAYER]]

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
set unconnected [count_unconnected_supplies]
if {$unconnected > 0} { error "power grid: $unconnected supply pins are on no supply net" }

save_stage 4_pdn
report_stage 4_pdn
