# ============================================================================
# picture.tcl -- layout picture of a saved stage
# ============================================================================

read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The supply mesh covers the whole die, so it is left out of the picture.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
