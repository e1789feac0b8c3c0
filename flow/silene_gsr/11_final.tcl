# ============================================================================
# 11_final.tcl -- final database, DEF and netlist, with routed reports
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] vt_mix.tcl]

load_stage
set reports [setting FLOW_REPORTS]

# ----------------------------------------------------------------------------
# Checks of the routed layout
# ----------------------------------------------------------------------------
if {[catch {check_placement -verbose} result]} { stage_fail "final placement is not legal: $result" }
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { incr unconnected }
    }
}
if {$unconnected} { stage_fail "$unconnected supply pins are on no supply net" }
# The router's checker runs on the whole layout; its markers are counted
# here and judged by sign-off, which leaves out the false ones at the tile
# edges.
drt::check_drc -output_file $reports/final_drc.rpt
set handle [open $reports/final_drc.rpt r]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
set out [setting FLOW_OUT]
write_db $out.odb
write_def $out.def
write_verilog -remove_cells [list [setting FLOW_TAP_CELL] {*}[setting FILL_CELLS]] $out.v

# ----------------------------------------------------------------------------
# Reports on extracted wires
# ----------------------------------------------------------------------------
extracted_parasitics [setting FLOW_OUT].spef
port_reference {read_spef [setting FLOW_OUT].spef}

set handle [open $reports/final_summary.txt w]
puts $handle "tile_views          [setting TILE_VIEWS]"
foreach scene [scene_names] {
    foreach side {max min} {
        tee -variable text -quiet [list report_checks -path_delay $side -corner $scene -format slack_only]
        regexp {(-?[0-9.]+)\s*$} [string trim $text] -> value
        puts $handle [format "worst_%s_%-6s %s ps" [expr {$side eq "max" ? "setup" : "hold"}] $scene $value]
    }
}
tee -variable text -quiet {report_tns -max -digits 1}
puts $handle "setup_tns           [string trim $text]"
tee -variable text -quiet {report_tns -min -digits 1}
puts $handle "hold_tns            [string trim $text]"
set cells 0
foreach inst [[ord::get_db_block] getInsts] { if {[vt_counted $inst]} { incr cells } }
puts $handle "logic_cells         $cells"
puts $handle "router_markers      $markers"
foreach line [vt_lines final [vt_mix]] { puts $handle $line }
close $handle

report_clock_arrivals $reports/final_arrivals.txt
report_tile_registers $reports/final_arrivals.txt [list [setting TILE_LIB] [setting TILE_LIB_FF]]
report_clock_skew > $reports/final_skew.txt
foreach scene [scene_names] {
    report_checks -path_delay max -corner $scene -group_path_count 10 -format full_clock_expanded > $reports/final_setup_$scene.txt
    report_checks -path_delay min -corner $scene -group_path_count 10 -format full_clock_expanded > $reports/final_hold_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_design_area > $reports/final_area.txt
