# ============================================================================
# 2_floorplan.tcl -- die, tile array, SRAM columns and pins of the top
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

load_views
read_verilog [setting FLOW_IN]
link_design silene_gsr
read_constraints
source [setting FLOW_SET_RC]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc micron {value} { expr {double($value) / $::dbu} }

# Round down to a multiple of grid, in microns.
proc snap {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------
# Lane and SRAM numbers come from the generate index in the instance name.
proc instance_index {inst} {
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
        stage_fail "no index in the name of [$inst getName]"
    }
    return $index
}

set tiles {}
set srams {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        gsr_lane        { dict set tiles [instance_index $inst] $inst }
        fakeram_256x128 { dict set srams [instance_index $inst] $inst }
    }
}
set lanes {}
for {set lane 0} {$lane < 16} {incr lane} { lappend lanes $lane }
if {[lsort -integer [dict keys $tiles]] ne $lanes} {
    stage_fail "expected lanes 0 to 15, found [lsort -integer [dict keys $tiles]]"
}
if {[lsort -integer [dict keys $srams]] ne {0 1 2 3 4 5 6 7}} {
    stage_fail "expected SRAMs 0 to 7, found [lsort -integer [dict keys $srams]]"
}

set tile_master [[dict get $tiles 0] getMaster]
set sram_master [[dict get $srams 0] getMaster]
set tile_width  [micron [$tile_master getWidth]]
set clock_box [lindex [[$tile_master findMTerm clk] getMPins] 0]
set clock_pin_x [micron [expr {([[lindex [$clock_box getGeometry] 0] xMin] + [[lindex [$clock_box getGeometry] 0] xMax]) / 2.0}]]
set tile_height [micron [$tile_master getHeight]]
set sram_width  [micron [$sram_master getWidth]]
set sram_height [micron [$sram_master getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# Columns from west to east: SRAMs, four tiles with three channels, SRAMs.
# Rows from south to north: the band of stream logic, then four tile rows.
set margin     [setting FP_CORE_MARGIN]
set channel    [setting FP_CHANNEL]
set sram_gap   [setting FP_SRAM_GAP]
set band       [setting FP_BAND]
set top_margin [setting FP_TOP_MARGIN]

# Where the SRAM is taller than a tile row, the SRAMs keep their own pitch
# and each stays centred as near its row as the stack allows.
set row_channel $channel
set row_pitch   [expr {$tile_height + $row_channel}]
set column_pitch [expr {$tile_width + $channel}]
set sram_pitch  [expr {max($row_pitch, $sram_height)}]

set grid 0.048
set array_x [snap [expr {$margin + $sram_width + $sram_gap}] $grid]
set array_y [snap [expr {$margin + $band}] $grid]
set array_width  [expr {4 * $tile_width + 3 * $channel}]
set array_height [expr {4 * $tile_height + 3 * $row_channel}]
set sram_y0 [snap [expr {$array_y + ($tile_height - $sram_height) / 2.0}] $grid]
set east_sram_x [snap [expr {$array_x + $array_width + $sram_gap}] $grid]

set die_width  [snap_up [expr {$east_sram_x + $sram_width + $margin}] 0.054]
set die_height [snap_up [expr {max($array_y + $array_height, $sram_y0 + 3 * $sram_pitch + $sram_height) + $top_margin}] 0.27]

initialize_floorplan -site [setting FLOW_SITE] \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source [setting FLOW_TRACKS]

puts [format "floorplan: die %.3f x %.3f um, tile %.3f x %.3f um, channels %.3f / %.3f um" \
    $die_width $die_height $tile_width $tile_height $channel $row_channel]

# ----------------------------------------------------------------------------
# Tile array
# ----------------------------------------------------------------------------
# SRAM k serves lanes 2k and 2k+1. Lanes of SRAMs 0 to 3 fill columns 0 and 1
# of tile row k, those of SRAMs 4 to 7 columns 2 and 3 of row k-4. The east
# half is mirrored so that every tile's cache pins face its SRAM column.
dict for {lane inst} $tiles {
    set sram   [expr {$lane / 2}]
    set row    [expr {$sram % 4}]
    set column [expr {($sram < 4 ? 0 : 2) + $lane % 2}]
    set orient [expr {$column < 2 ? "R0" : "MY"}]
    set x [snap [expr {$array_x + $column * $column_pitch}] $grid]
    set y [snap [expr {$array_y + $row * $row_pitch}] $grid]
    # A mirrored tile keeps its south pins on the M5 tracks, which lie
    # 0.012 um past each multiple of the grid: the middle of the clock pin,
    # mirrored, is put on one.
    if {$orient eq "MY"} {
        set mirrored [expr {$x + $tile_width - $clock_pin_x}]
        set x [expr {[snap [expr {$mirrored - 0.012}] $grid] + 0.012 - $tile_width + $clock_pin_x}]
        set x [expr {round($x * 1000.0) / 1000.0}]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# ----------------------------------------------------------------------------
# SRAM columns
# ----------------------------------------------------------------------------
# Every SRAM's pin edge faces the tiles: the west column is mirrored.
dict for {index inst} $srams {
    set row [expr {$index % 4}]
    set y [snap [expr {$sram_y0 + $row * $sram_pitch}] $grid]
    if {$index < 4} {
        set x [snap_up $margin $grid]
        set orient MY
    } else {
        set x $east_sram_x
        set orient R0
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

foreach inst [concat [dict values $tiles] [dict values $srams]] {
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
set halo [setting FP_HALO]
tapcell -tapcell_master [setting FLOW_TAP_CELL] -distance [setting FP_TAP_DISTANCE] \
    -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# Stream pins on the south edge
# ----------------------------------------------------------------------------
# The order file lists the stream pins from west to east. They are spread
# evenly under the tile array on vertical tracks.
set handle [open [setting FP_PIN_ORDER] r]
set south_pins {}
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend south_pins $line
}
close $handle

set pin_count [llength $south_pins]
set pin_pitch [snap [expr {$array_width / $pin_count}] $grid]
set pin_x0 [snap [expr {$array_x + ($array_width - ($pin_count - 1) * $pin_pitch) / 2.0}] $grid]
set index 0
foreach name $south_pins {
    if {[$block findBTerm $name] eq "NULL"} { stage_fail "pin order names $name, which the netlist lacks" }
    set x [expr {$pin_x0 + $index * $pin_pitch + 0.012}]
    place_pin -pin_name $name -layer [setting FP_SOUTH_LAYER] -location [list $x 0] -force_to_die_boundary
    incr index
}

# ----------------------------------------------------------------------------
# Register port, clocks, resets and scan on the west edge
# ----------------------------------------------------------------------------
# The register port comes first from the south, next to its logic at the
# west end of the band, then clocks, resets and test pins.
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}
set west_pins [concat \
    [bus reg_rdata 32] reg_ack reg_req reg_we [bus reg_addr 8] [bus reg_wdata 32] \
    cfg_rst_n cfg_clk clk rst_n test_mode scan_en [bus scan_in 9] [bus scan_out 9]]

set west_pitch [snap [expr {($band - 2.0) / [llength $west_pins]}] $grid]
set y [snap [expr {$margin + 1.0}] $grid]
foreach name $west_pins {
    if {[$block findBTerm $name] eq "NULL"} { stage_fail "the netlist lacks the west pin $name" }
    place_pin -pin_name $name -layer [setting FP_WEST_LAYER] -location [list 0 [expr {$y + 0.012}]] -force_to_die_boundary
    set y [expr {$y + $west_pitch}]
}

foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        stage_fail "pin [$term getName] has no place"
    }
}

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------
set reports [setting FLOW_REPORTS]
set handle [open $reports/floorplan.txt w]
puts $handle [format "die_um        %.3f %.3f" $die_width $die_height]
puts $handle [format "tile_um       %.3f %.3f" $tile_width $tile_height]
puts $handle [format "channels_um   %.3f %.3f" $channel $row_channel]
puts $handle [format "sram_gap_um   %.3f" $sram_gap]
puts $handle [format "band_um       %.3f" $band]
puts $handle [format "south_pitch   %.3f" $pin_pitch]
puts $handle [format "west_pitch    %.3f" $west_pitch]
close $handle

save_stage
