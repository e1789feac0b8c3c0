# ============================================================================
# picture.tcl -- layout picture of a block from its DEF
# ============================================================================
read_lef $::env(KIT_TECH_LEF)
foreach lef $::env(KIT_CELL_LEFS) { read_lef $lef }
read_def $::env(PICTURE_DEF)

# Microns a pixel; the runs' records take a coarser picture
set resolution 0.05
if {[info exists ::env(PICTURE_RESOLUTION)]} { set resolution $::env(PICTURE_RESOLUTION) }
save_image -resolution $resolution $::env(PICTURE_PNG)
