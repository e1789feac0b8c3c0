# ============================================================================
# environment.sdc -- driving cell behind an environment switch
# ============================================================================
if {![info exists ::env(SDC_NO_DRIVING_CELL)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
