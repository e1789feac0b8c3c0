# ============================================================================
# 9_2_route.tcl -- fill, detailed route and a repair round on extracted wires
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_stage
set_dont_use [setting FLOW_DONT_USE]
unset_dont_use [get_lib_cells [lmap cell [setting HOLD_CELLS] { string cat */ $cell }]]
set_routing_layers -signal [setting FLOW_ROUTING_LAYERS] -clock [setting CTS_CLOCK_LAYERS]
set reports [setting FLOW_REPORTS]
set block [ord::get_db_block]
set guides [file rootname [setting FLOW_IN]].guide
if {[file exists $guides]} { read_guides $guides }

# Violations left in a router report; an unreadable report counts as one.
proc route_markers {path} {
    if {[catch {open $path r} handle]} { return 1 }
    set count [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    return $count
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Fill and decap cells go in ahead of the router, which then routes around
# their metal, so that none breaks spacing to a wire.
filler_placement [setting FILL_CELLS]
global_connect
if {[catch {check_placement -verbose} result]} { stage_fail "placement is not legal after fill: $result" }

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter [setting DRT_END_ITERATION] -verbose 1

# Hold cells at the data pins of the ends under margin. Each round times
# again and adds one cell at each such end: the slowest of the hold cells
# whose setup cost fits the setup slack at the pin less keep. A cell's
# delay at SS is about twice its delay at FF; the FF delays are the kit's
# rise delays at the fourth load point of its tables.
proc hold_at_data_pins {margin keep cells} {
    set fast_delay [dict create HB2xp67_ASAP7_75t_R 30 HB3xp67_ASAP7_75t_R 38 HB4xp67_ASAP7_75t_R 48]
    set inserted 0
    for {set round 0} {$round < 6} {incr round} {
        set placed 0
        foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $margin] {
            set pin [get_property $path endpoint]
            if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
            set setup [get_property $pin slack_max]
            if {![string is double -strict $setup]} continue
            set chosen ""
            foreach cell [lreverse $cells] {
                if {[dict exists $fast_delay $cell] && $setup >= $keep + 2.05 * [dict get $fast_delay $cell]} {
                    set chosen $cell
                    break
                }
            }
            puts [format "route: data pin %s hold %.1f setup %.1f cell %s" [get_full_name $pin] \
                [get_property $path slack] $setup [expr {$chosen eq "" ? "none" : $chosen}]]
            if {$chosen eq ""} continue
            set name "hold_data_$inserted"
            insert_buffer -buffer_cell [lindex [get_lib_cells */$chosen] 0] -load_pins [list $pin] \
                -buffer_name $name -net_name ${name}_net
            incr inserted
            incr placed
        }
        if {!$placed} break
    }
    if {$inserted} { detailed_placement }
    return $inserted
}

proc worst {side} {
    tee -variable text -quiet [list report_worst_slack -$side -digits 1]
    regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value
    return $value
}
extracted_parasitics [setting FLOW_OUT].spef
port_reference {read_spef [setting FLOW_OUT].spef}
set routed [list [worst max] [worst min]]

# ----------------------------------------------------------------------------
# Clock wires over the slew aim
# ----------------------------------------------------------------------------
# The clock slew repair behind the tree works on the placement estimate. A
# few of the tree's long nets over the tiles, where only M6 and M7 are free,
# are routed as stairs of short M6 and M7 pieces and read far above the
# estimate once extracted: on the power candidate's top two nets of 80 and
# 90 um, estimated at 33.6 and 43.6 ps, left clock pins at 58.6 and 61.5 ps
# at SS in the flow's extraction and at 60.8 and 64.5 ps at sign-off, over
# the SDC's 60 ps. In the repair round each clock pin whose extracted slew
# lies within ROUTE_CLOCK_SLEW_MARGIN ps of the SDC's limit gets a buffer
# (CTS_SPLIT_BUFFER) half way from its driver, which the round then routes;
# the hold repair after it sees the branch's new latency.
proc sdc_clock_slew_limit {} {
    set handle [open [setting FLOW_SDC] r]
    set text [read $handle]
    close $handle
    if {![regexp -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $text -> value]} {
        stage_fail "[setting FLOW_SDC] sets no clock slew limit (set_max_transition -clock_path)"
    }
    return $value
}

proc timer_pin {iterm} {
    get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Load pins of the clock networks from the clock ports through buffers,
# inverters and clock gates whose slew exceeds target ps
proc clock_pins_over {target} {
    set found {}
    set pending {}
    foreach port {clk cfg_clk} {
        set bterm [$::block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} { lappend pending [$bterm getNet] }
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set slew [get_property [timer_pin $iterm] slew_max]
            if {$driver ne "" && [string is double -strict $slew] && $slew > $target} {
                lappend found [list $iterm $driver $slew]
            }
            if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
            }
        }
    }
    return $found
}

set clock_slew_target [expr {[sdc_clock_slew_limit] - [setting ROUTE_CLOCK_SLEW_MARGIN]}]
set clock_slow_pins [clock_pins_over $clock_slew_target]

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------
# Slew, setup and hold are repaired on the extracted wires. Every net of a
# cell that the repair added, moved or resized loses its wires, and the
# router routes those nets again while the others stand.
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# The fill leaves no room, so it is taken out for the repair and put back
# as plain fill cells, whose rails alone cannot touch a standing wire.
global_route
global_route -start_incremental
remove_fillers
set clock_splits 0
foreach entry $clock_slow_pins {
    lassign $entry iterm driver slew
    lassign [$driver getAvgXY] ok driver_x driver_y
    lassign [$iterm getAvgXY] ok load_x load_y
    set x [expr {($driver_x + $load_x) / 2.0 / [$block getDbUnitsPerMicron]}]
    set y [expr {($driver_y + $load_y) / 2.0 / [$block getDbUnitsPerMicron]}]
    puts [format "route: clock pin %s at %.1f ps, buffer half way from %s" \
        [get_full_name [timer_pin $iterm]] $slew [[$driver getInst] getName]]
    set buffer [insert_buffer -buffer_cell [setting CTS_SPLIT_BUFFER] -load_pins [list [timer_pin $iterm]] \
        -location [list $x $y] -buffer_name clk_route_split -net_name clk_route_split_net]
    # The new net joins the clock network, on the clock layers.
    [$iterm getNet] setSigType CLOCK
    incr clock_splits
}
puts "route: $clock_splits clock pins over [format %.0f $clock_slew_target] ps get a buffer half way"
repair_design -slew_margin [setting REPAIR_SLEW_MARGIN] -cap_margin [setting REPAIR_CAP_MARGIN]
repair_timing -setup -skip_buffer_removal -setup_margin [setting ROUTE_SETUP_MARGIN]
# For the hold repair alone, the tiles' arcs may take an early derate below
# the SDC's (ROUTE_TILE_EARLY_DERATE), which holds the paths from the tiles
# into the top's register tree further from their margin. Sign-off's
# extraction reads that tree later than the flow's, and the tiles' sums into
# the reduction tree read up to 15 ps worse there. Setup is timed late and
# does not see the derate, and the stage's later timing reads the SDC alone.
set tile_derate [setting ROUTE_TILE_EARLY_DERATE 0]
if {$tile_derate > 0} {
    set_timing_derate -early -cell_delay $tile_derate [get_lib_cells */gsr_lane]
}
# The clock network is read late by ROUTE_CLOCK_LATE_DERATE in the hold
# repair alone, for the gap between the flow's extraction and sign-off's on
# the top's register tree. On a hold check the derate falls on the capture
# clock, and the share of the common path comes back as reconvergence
# pessimism removal, so a path pays it on its unshared clock path only.
set clock_late [setting ROUTE_CLOCK_LATE_DERATE 0]
if {$clock_late > 0} {
    set_timing_derate -late -clock -cell_delay $clock_late
    set_timing_derate -late -clock -net_delay $clock_late
}
repair_timing -hold -hold_margin [setting ROUTE_HOLD_MARGIN] -setup_margin [setting ROUTE_HOLD_SETUP_KEEP] \
    -max_buffer_percent [setting CTS_HOLD_BUFFERS] {*}[tool_options repair_hold]

if {$tile_derate > 0} {
    set_timing_derate -early -cell_delay 0.95 [get_lib_cells */gsr_lane]
}
if {$clock_late > 0} {
    set_timing_derate -late -clock -cell_delay 1.05
    set_timing_derate -late -clock -net_delay 1.05
}

# The repair buffers a net at its driver, and leaves an end that misses
# where that net also carries a late path to another end, as the borrow
# chain of a counter that a stream input decrements. Such an end gets its
# hold cells at its own data pin, where setup slack allows. This step reads
# the SDC's own derates, as sign-off does, so that setup is not read short
# by the repair's late clock.
set data_pin_cells [hold_at_data_pins [setting ROUTE_HOLD_MARGIN] [setting ROUTE_HOLD_SETUP_KEEP] \
    [setting HOLD_CELLS]]
puts "route: $data_pin_cells hold cells at data pins"
# Hold repair puts its cells beside the driver, so a hold cell ahead of a
# far register drives the whole wire: one run left 51 pins over the slew
# limit at SS, up to 740 ps, behind delay cells on the reduction tree's sums.
repair_design -slew_margin [setting REPAIR_SLEW_MARGIN] -cap_margin [setting REPAIR_CAP_MARGIN]
detailed_placement
filler_placement [lsearch -all -inline [setting FILL_CELLS] FILLER*]
global_connect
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
puts "route: repair touched [dict size $touched] nets"
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter [setting DRT_END_ITERATION] -verbose 1

set markers [route_markers $reports/route_drc.rpt]
set antennas [check_antennas -report_file $reports/route_antennas.rpt]
puts "route: $markers router markers, $antennas antenna violations"
if {$markers || $antennas} { stage_fail "routing left $markers markers and $antennas antenna violations" }
if {[catch {check_placement -verbose} result]} { stage_fail "placement is not legal after the repair round: $result" }

# The database is saved ahead of the final extraction, which drops the
# router's patches.
save_stage

extracted_parasitics [setting FLOW_OUT].spef
set handle [open $reports/route_slack.txt w]
puts $handle "tile_views          [setting TILE_VIEWS]"
puts $handle [format "routed              setup %s hold %s" {*}$routed]
puts $handle [format "after repair round  setup %s hold %s" [worst max] [worst min]]
puts $handle "nets routed again   [dict size $touched]"
close $handle
