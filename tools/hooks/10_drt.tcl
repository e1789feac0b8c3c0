# ============================================================================
# 10_drt.tcl -- laypnr's wiring check of the routed block
# ============================================================================
# check_wiring is laypnr's own: opens, dead ends, rings and joints by metal
# alone. A fault stops the stage before its database is saved.
set wiring_faults [check_wiring]
if {$wiring_faults > 0} { error "detailed route: $wiring_faults wiring faults (check_wiring)" }
