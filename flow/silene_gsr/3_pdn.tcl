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
# mesh on M8 and M9, whose M9 straps are the block's supply pins.
define_pdn_grid -name core -starts_with POWER -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.24 -pitch [setting PDN_M5_PITCH] -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch [setting PDN_MESH_PITCH] -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch [setting PDN_MESH_PITCH] -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The stacked vias cross M6 and M7, whose cut rules want the wider pitch.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
# Default via arrays between the two thick layers break the cut rules.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# Each tile carries its supply on M5 straps, which the M8 mesh crosses.
define_pdn_grid -macro -name tiles -cells {gsr_lane} -starts_with POWER -halo {0.0}
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAM supply pins run east-west on M4, so M5 straps over each SRAM take
# them up to the mesh.
define_pdn_grid -macro -name srams -cells {fakeram_256x128} -starts_with POWER -halo {0.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.24 -pitch [setting PDN_SRAM_M5_PITCH] -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.34 0.08}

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
