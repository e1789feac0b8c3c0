# ============================================================================
# 2_floorplan.tcl -- lane tile outline, rows, taps and pins
# ============================================================================
source $::env(FLOW_COMMON)/util.tcl

load_netlist [stage_file 1_synth.v]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Area of the placed scan netlist
# ----------------------------------------------------------------------------
# Each DFFHQN becomes its SDFH twin after the floorplan, and placement repair
# adds port buffers and drivers, so both are counted before sizing the core.
proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set netlist_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master]
    set netlist_area [expr {$netlist_area + $area}]
    if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_$vt]
        set scan_area [expr {$scan_area + [master_area $twin] - $area}]
    }
}
set repair_area [expr {($netlist_area + $scan_area) * [setting REPAIR_GROWTH] / 100.0}]

# Taps: two end caps a row and one tap every TAP_DISTANCE in each row
set site NULL
foreach lib [$db getLibs] {
    if {[set site [$lib findSite [setting KIT_SITE]]] ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_area [master_area [$db findMaster [setting KIT_TAP_CELL]]]

set utilization [expr {[setting CORE_UTILIZATION] / 100.0}]
set aspect [setting CORE_ASPECT_RATIO]
set placed_area [expr {$netlist_area + $scan_area + $repair_area}]

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------
# The core width steps by CORE_WIDTH_STEP and its height by CORE_HEIGHT_STEP,
# both common multiples of the site, row and track pitches, so that copies of
# the tile sit on the same grid at the top.
set width_step  [setting CORE_WIDTH_STEP]
set height_step [setting CORE_HEIGHT_STEP]

set core_area_needed [expr {$placed_area / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    set core_width  [expr {$width_step * round(sqrt($core_area_needed * $aspect) / $width_step)}]
    set core_height [expr {$height_step * round($core_area_needed / $core_width / $height_step)}]
    set rows [expr {round($core_height / $row_height)}]
    set taps_per_row [expr {2 + int(ceil($core_width / [setting TAP_DISTANCE]))}]
    set core_area_needed [expr {($placed_area + $rows * $taps_per_row * $tap_area) / $utilization}]
}

# The outline was fixed at RTL freeze. Where CORE_WIDTH and CORE_HEIGHT give
# it, the core keeps that size and the utilization follows from it.
if {[setting CORE_WIDTH 0] > 0} {
    set core_width  [setting CORE_WIDTH]
    set core_height [setting CORE_HEIGHT]
    set rows [expr {round($core_height / $row_height)}]
    set taps_per_row [expr {2 + int(ceil($core_width / [setting TAP_DISTANCE]))}]
    puts [format "floorplan: frozen core, %.2f %% of it for the placed scan netlist" \
        [expr {100.0 * ($placed_area + $rows * $taps_per_row * $tap_area) / ($core_width * $core_height)}]]
}

set margin_x [setting CORE_MARGIN_X]
set margin_y [setting CORE_MARGIN_Y]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site [setting KIT_SITE] \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source [setting KIT_TRACKS]

puts [format "floorplan: netlist %.1f um2, scan twins +%.1f, repair +%.1f, %d rows" \
    $netlist_area $scan_area $repair_area $rows]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
    $core_width $core_height $die_width $die_height]

# ----------------------------------------------------------------------------
# Well taps
# ----------------------------------------------------------------------------
tapcell -distance [setting TAP_DISTANCE] \
    -tapcell_master [setting KIT_TAP_CELL] \
    -endcap_master [setting KIT_TAP_CELL]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# The cache side faces the SRAM column (west), broadcast and reduction face
# the vertical channel (east), and clock, reset, scan and the row index come
# up from below. Each bus keeps its bit order along its edge.
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits [lmap port [get_ports $pattern] { get_full_name $port }]
        lappend names {*}[lsort -dictionary $bits]
    }
    return $names
}

proc pin_group {edge patterns} {
    set_io_pin_constraint -region $edge:* -pin_names [port_names $patterns]
    foreach pattern $patterns {
        if {[llength [get_ports $pattern]] > 1} {
            set_io_pin_constraint -group -order -pin_names [port_names [list $pattern]]
        }
    }
}

pin_group left  {cache_rdata[*] pix_valid pix_data[*]}
pin_group right {cmd[*] cmd_index[*] cmd_group cmd_rec[*] dloss_we dloss_pixel[*] dloss_data[*] sum_valid sum_data[*]}

# South edge: every pin sits in a gap between two M5 strap pairs, which the
# power grid centres on the die's middle (4_pdn.tcl). Gaps are counted from
# the clock's (0) outwards, and slots of ten M5 tracks from a gap's middle.
# Chain k runs from scan_in[k] to scan_out[k] across its own half.
set strap_pitch [setting PDN_STRAP_PITCH]
set slot_width [expr {10 * 0.048}]
set die_middle [expr {$die_width / 2}]
set outer_gap [expr {int(($die_middle - [setting PIN_CORNER_AVOIDANCE] - 3.0) / $strap_pitch)}]

set south_pins [list \
    {scan_in[0]}  -$outer_gap  0 \
    {lane_row[0]} -2          -1 \
    {lane_row[1]} -2           0 \
    {lane_row[2]} -2           1 \
    {lane_row[3]} -2           2 \
    {scan_out[0]} -1           0 \
    rst           -1           1 \
    clk            0           0 \
    scan_en        1          -1 \
    test_mode      1           0 \
    {scan_in[1]}   1           1 \
    {scan_out[1]}  $outer_gap  0]

foreach {name gap slot} $south_pins {
    set x [expr {$die_middle + $gap * $strap_pitch + $slot * $slot_width}]
    place_pin -pin_name $name -layer [setting IO_PLACER_V] -location [list $x 0] -force_to_die_boundary
}

place_pins -hor_layers [setting IO_PLACER_H] -ver_layers [setting IO_PLACER_V] \
    -corner_avoidance [setting PIN_CORNER_AVOIDANCE] -min_distance [setting PIN_MIN_DISTANCE] -min_distance_in_tracks

save_stage 2_floorplan
report_stage 2_floorplan
