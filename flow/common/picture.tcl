# ============================================================================
# picture.tcl -- layout picture of a placed block from its DEF
# ============================================================================
read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

save_image -resolution 0.05 $::env(PICTURE_PNG)
