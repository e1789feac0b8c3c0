# ============================================================================
# picture.tcl -- layout picture of a saved stage
# ============================================================================

read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# The supply mesh and its pins cover the whole die, so they are left out of
# the picture.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
    foreach term [$net getBTerms] { odb::dbBTerm_destroy $term }
}

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
