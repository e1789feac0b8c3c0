# ============================================================================
# 3_pdn.tcl -- power mesh of the top down to tiles and SRAMs
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Cell rails on M1 and M2, M5 straps in the channels and the band, and the
# mesh on M8 and M9, whose M9 straps are the block's supply pins. The mesh
# is laid out from the die origin, where the bump grid starts, and its
# offsets count from the core edge.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch  [setting PDN_MESH_PITCH]
set width  [setting PDN_MESH_WIDTH]
set spacing [expr {0.002 * floor(($pitch / 2.0 - $width) / 0.002)}]
# The offset places the middle of the first VDD strap, half a pitch off the
# bump grid.
proc mesh_offset {core_edge} {
    set pitch [setting PDN_MESH_PITCH]
    set offset [expr {fmod($pitch / 2.0 - $core_edge + 100 * $pitch, $pitch)}]
    expr {0.002 * round($offset / 0.002)}
}
set offset_x [mesh_offset [expr {double([$core xMin]) / $dbu}]]
set offset_y [mesh_offset [expr {double([$core yMin]) / $dbu}]]

define_pdn_grid -name core -starts_with POWER -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.24 -pitch [setting PDN_M5_PITCH] -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $width -spacing $spacing -pitch $pitch -offset $offset_y
add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $offset_x

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacked vias cross M6 and M7, whose cut rules want the wider pitch.
# Seven rows of cuts keep each stack's M6 under the 0.64 um that M6 may be
# tall, where the 2 um M8 straps would give it their own height.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows [setting PDN_STACK_ROWS]
# Default via arrays between the two thick layers break the cut rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# Each tile carries its supply on M5 straps, which the M8 mesh crosses.
define_pdn_grid -macro -name tiles -cells {gsr_lane} -starts_with POWER -halo {0.0}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows [setting PDN_STACK_ROWS]

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAM supply pins run east-west on M4, so M5 straps over each SRAM take
# them up to the mesh.
define_pdn_grid -macro -name srams -cells {fakeram_256x128} -starts_with POWER -halo {0.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.24 -pitch [setting PDN_SRAM_M5_PITCH] -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows [setting PDN_STACK_ROWS]

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file [setting FLOW_REPORTS]/grid_$net.rpt} result]} {
        stage_fail "power grid of $net is broken: $result"
    }
}

save_stage
