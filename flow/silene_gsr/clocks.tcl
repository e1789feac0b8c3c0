# ============================================================================
# clocks.tcl -- clock arrival at tiles, SRAMs and top registers
# ============================================================================

# Midway between the early and late arrival of the rising edge at a pin, in
# ps, as the port budgets count it; empty where the clock does not arrive.
proc clock_arrival {pin clock scene} {
    tee -variable text -quiet [list report_arrival -scene $scene -digits 3 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0} { return "" }
    if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} { return "" }
    expr {($early + $late) / 2.0}
}

# Stream slices, whose registers are the port registers of clk
set port_modules {u_gauss_skid u_dloss_skid u_color_skid u_grad_skid}

# Clock slew limit of the SDC (set_max_transition -clock_path), in ps
proc sdc_clock_slew_limit {} {
    set handle [open [setting FLOW_SDC] r]
    set text [read $handle]
    close $handle
    if {![regexp -line {^\s*set_max_transition\s+-clock_path\s+([0-9.]+)} $text -> value]} {
        stage_fail "[setting FLOW_SDC] sets no clock slew limit (set_max_transition -clock_path)"
    }
    return $value
}

# Clock pins by kind: the tiles' and the SRAMs' pins on clk, the rising edge
# registers of each clock, macros left out, and the port registers of clk
# among them.
proc clock_sinks {} {
    set sinks [dict create tiles {} srams {} registers {} cfg_registers {} ports {}]
    set pattern "^([join $::port_modules |])\\."
    foreach inst [get_cells -hierarchical *] {
        switch [get_property $inst ref_name] {
            gsr_lane        { dict lappend sinks tiles [get_pins -of_objects $inst -filter "name == clk"] }
            fakeram_256x128 { dict lappend sinks srams [get_pins -of_objects $inst -filter "name == clk"] }
        }
    }
    foreach {kind clock} {registers clk cfg_registers cfg_clk} {
        foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell ref_name] in {gsr_lane fakeram_256x128}} continue
            dict lappend sinks $kind $pin
            if {$clock eq "clk" && [regexp $pattern [get_full_name $cell]]} { dict lappend sinks ports $pin }
        }
    }
    return $sinks
}

# {count min mean max} of the arrivals at a list of pins
proc arrival_spread {pins clock scene} {
    set times {}
    foreach pin $pins {
        set time [clock_arrival $pin $clock $scene]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { return {0 0 0 0} }
    list [llength $times] [tcl::mathfunc::min {*}$times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::max {*}$times]
}

# Insertion delay of the tile's own tree at the smallest input slew, from
# its Liberty view
proc liberty_insertion {path} {
    view_insertion $path
}

proc scene_names {} {
    lmap scene [sta::scenes] { $scene name }
}

# Table of arrivals by kind and corner, in ps, to a file and the log
proc report_clock_arrivals {path {sinks ""}} {
    if {$sinks eq ""} { set sinks [clock_sinks] }
    set handle [open $path w]
    puts $handle [format "%-14s %-26s %6s %9s %9s %9s %9s" kind corner count min_ps mean_ps max_ps spread_ps]
    foreach scene [scene_names] {
        foreach {kind clock} {tiles clk srams clk registers clk ports clk cfg_registers cfg_clk} {
            lassign [arrival_spread [dict get $sinks $kind] $clock $scene] count low mean high
            set line [format "%-14s %-26s %6d %9.1f %9.1f %9.1f %9.1f" $kind $scene $count $low $mean $high [expr {$high - $low}]]
            puts $handle $line
            puts "clock arrival: $line"
        }
    }
    close $handle
}

# Tile registers: the tile pins' arrival plus the tile's insertion delay of
# that corner, appended to a table of report_clock_arrivals
proc report_tile_registers {path libraries} {
    set handle [open $path a]
    foreach scene [scene_names] library $libraries {
        set insertion [liberty_insertion $library]
        lassign [arrival_spread [dict get [clock_sinks] tiles] clk $scene] count low mean high
        set line [format "%-14s %-26s %6d %9.1f %9.1f %9.1f %9.1f" tile_registers $scene $count \
            [expr {$low + $insertion}] [expr {$mean + $insertion}] [expr {$high + $insertion}] [expr {$high - $low}]]
        puts $handle $line
        puts "clock arrival: $line"
    }
    close $handle
}
