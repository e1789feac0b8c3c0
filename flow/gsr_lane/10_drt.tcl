# ============================================================================
# 10_drt.tcl -- fill, detailed route and hold repair of the lane tile
# ============================================================================
source $::env(FLOW_COMMON)/util.tcl

load_clocked_stage [stage_file 9_grt.odb]
free_scan_enable
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill goes in ahead of the router, so that decap metal is routed around.
filler_placement [setting FILL_CELLS]
connect_supplies
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
proc route_all {} {
    detailed_route -bottom_routing_layer [setting MIN_ROUTING_LAYER] \
        -top_routing_layer [setting MAX_ROUTING_LAYER] \
        -droute_end_iter [setting DRT_END_ITER] \
        -output_drc [report_file 10_drt_drc.rpt] -verbose 1
}
route_all

# ----------------------------------------------------------------------------
# Hold repair on the extracted wires
# ----------------------------------------------------------------------------
# The estimates of the earlier stages asked for hold cells that the routed
# wires do not need, so hold is repaired here alone (HOLD_REPAIR_STAGES).
# Every net of a cell that the repair added, moved or resized loses its
# wires, and the router routes those nets again while the others stand.
if {"route" in [setting HOLD_REPAIR_STAGES]} {
    # The port budgets' reference register is chosen when the constraints
    # are read, so they are read again with the wires in the timer, as
    # sign-off reads them, and the parasitics once more for the output load.
    extract_parasitics -ext_model_file [setting KIT_RCX]
    write_spef [stage_file 10_drt_routed.spef]
    read_spef [stage_file 10_drt_routed.spef]
    load_clocked_constraints
    free_scan_enable
    read_spef [stage_file 10_drt_routed.spef]
    report_checks -path_delay min -group_path_count 10 -scenes fast > [report_file 10_drt_hold_routed.txt]

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    # The fill leaves no room, so it is taken out for the repair and put
    # back as plain fill cells, whose rails alone cannot touch a wire.
    set_routing_layers -signal [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
        -clock [setting MIN_CLOCK_LAYER]-[setting MAX_ROUTING_LAYER]
    set_global_routing_layer_adjustment [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER] \
        [setting GRT_ADJUSTMENT]
    global_route
    global_route -start_incremental
    remove_fillers
    repair_timing -hold -hold_margin [setting HOLD_MARGIN] {*}[tool_options repair_hold]
    repair_design -slew_margin [setting SLEW_MARGIN] -cap_margin [setting CAP_MARGIN]
    detailed_placement -max_displacement [setting DPL_MAX_DISPLACEMENT]
    filler_placement [lsearch -all -inline [setting FILL_CELLS] FILLER*]
    connect_supplies
    set touched [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    puts "route: hold repair touched [dict size $touched] nets"
    route_all
    check_placement -verbose
}

# The database is saved before extraction, which drops the router's patches.
connect_supplies
save_stage 10_drt

# ----------------------------------------------------------------------------
# Extraction and reports
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file [setting KIT_RCX]
write_spef [stage_file 10_drt.spef]
read_spef [stage_file 10_drt.spef]

report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    > [report_file 10_drt_setup.txt]
report_checks -path_delay min -group_path_count 10 -scenes fast > [report_file 10_drt_hold.txt]
file delete [report_file 10_drt_clock.txt]
report_clock_corners [report_file 10_drt_clock.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file 10_drt_electrical.txt]
report_stage 10_drt
