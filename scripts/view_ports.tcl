# ============================================================================
# view_ports.tcl -- port timing of the routed top or of its model
# ============================================================================

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    if {$default eq ""} { error "$name is not set" }
    return $default
}

proc need_file {path} {
    if {![file isfile $path]} { error "input $path is missing" }
    return $path
}

proc ps {seconds} { format %.3f [sta::time_sta_ui $seconds] }

# {clock {rise seconds fall seconds}} of every clock
proc clock_edges {} {
    set edges {}
    foreach clock [all_clocks] {
        dict set edges [get_name $clock] [list rise [$clock time rise] fall [$clock time fall]]
    }
    return $edges
}

# Arrivals at a port by clock, as {clock time}, for one transition and side,
# of paths that registers launch or else of input delays. The launching
# edge is taken off, so an output's figure is its clock-to-output delay
# from the clock pin.
proc port_arrivals {port edge side {launch registers}} {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set found {}
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
        set path [$paths next]
        set tag [$path tag]
        if {[regexp { filter} $tag] || [regexp { input } $tag] != ($launch eq "inputs")} continue
        if {![regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } $tag -> clock mark]} continue
        if {![dict exists $::edges $clock]} continue
        set launch [dict get $::edges $clock [expr {$mark eq "^" ? "rise" : "fall"}]]
        set time [expr {[$path arrival] - $launch}]
        if {[dict exists $found $clock]} {
            set time [tcl::mathfunc::$side $time [dict get $found $clock]]
        }
        dict set found $clock $time
    }
    $paths finish
    return $found
}

# Setup (max) or hold (min) requirement of an input port against each
# capturing clock, as {clock {ps kind}}. A requirement counts from the
# capturing edge at the clock port, as a model arc does, so the SDC's
# reference register drops out. Ends under a path delay exception are read
# the same way and marked, because their SDC bound leaves the clock latency
# out, which no Liberty arc can express.
proc input_requirements {port edge side} {
    set from [expr {$edge eq "rise" ? "-rise_from" : "-fall_from"}]
    set delay [expr {$side eq "max" ? "max" : "min"}]
    set found {}
    foreach end [find_timing_paths $from $port -path_delay $delay -group_path_count 1000000 \
                     -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$end is_unconstrained]} continue
        set start [[$end path] start_path]
        if {[$start pin] ne [sta::get_port_pin $port]} {
            error "path from [get_full_name $port] starts at [get_full_name [$start pin]]"
        }
        set travel [expr {[$end data_arrival_time] - [$start arrival]}]
        set check [$end margin]
        set latency [$end target_clk_delay]
        set kind [expr {[$end is_path_delay] ? "exception" : "clock"}]
        set figure [expr {$side eq "max" ? $travel + $check - $latency : $latency - $travel + $check}]
        set clock [get_name [$end target_clk]]
        if {![dict exists $found $clock] || $figure > [lindex [dict get $found $clock] 0]} {
            dict set found $clock [list $figure $kind]
        }
    }
    return $found
}

set side   [setting VIEW_SIDE]
set out    [setting VIEW_PORTS_OUT]
set corner [setting VIEW_CORNER]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {$side eq "model"} {
    # One instance of the model in a wrapper whose ports carry its pins
    set model [need_file [setting VIEW_LIB]]
    read_liberty $model
    set cell [lindex [get_lib_cells */[setting VIEW_TOP]] end]
    if {$cell eq ""} { error "$model holds no cell [setting VIEW_TOP]" }
    set widths {}
    set directions {}
    foreach pin [get_lib_pins -of_objects $cell] {
        set name [get_name $pin]
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
            set width [expr {$bit + 1}]
        } else {
            set bus $name
            set width 0
        }
        if {![dict exists $widths $bus] || [dict get $widths $bus] < $width} { dict set widths $bus $width }
        dict set directions $bus [get_property $pin direction]
    }
    set wrapper [file rootname $out]_wrapper.v
    set file [open $wrapper w]
    puts $file "module view_wrapper ([join [dict keys $widths] {, }]);"
    dict for {bus width} $widths {
        set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
        puts $file "  [dict get $directions $bus] $range$bus;"
    }
    puts $file "  [setting VIEW_TOP] u_view ([join [lmap bus [dict keys $widths] {string cat .$bus ($bus)}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design view_wrapper

    # Both clocks get the core period, so that an arc against either clock
    # is read from edges one period apart. The propagated mode keeps the
    # timer from taking the model's insertion delay off its arcs.
    set period [setting VIEW_PERIOD]
    foreach clock [setting VIEW_CLOCKS] {
        create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_name $port}] \
                         "^([join [setting VIEW_CLOCKS] |])\$"]
    set_input_delay 0 -clock [lindex [setting VIEW_CLOCKS] 0] [get_ports $data_inputs]

    # The model's delay arcs leave out the block's on-chip variation, which
    # the parent's own derates put on every cell, macros included. Its
    # checks keep it, and cell derates leave checks alone.
    lassign [setting VIEW_DERATES] early late
    set_timing_derate -early -cell_delay $early
    set_timing_derate -late  -cell_delay $late
} elseif {$side eq "flat"} {
    # The routed top, read as its views were written
    read_lef [need_file [setting VIEW_TECH_LEF]]
    foreach lef [setting VIEW_LEFS] { read_lef [need_file $lef] }
    foreach lib [setting VIEW_LIBS] { read_liberty [need_file $lib] }
    read_verilog [need_file [setting VIEW_NETLIST]]
    link_design [setting VIEW_TOP]
    set ::env(SDC_SCAN_FREE) 1
    set ::env(SDC_NO_DRIVING_CELL) 1
    set ::clock_tree_built 1
    read_sdc [need_file [setting VIEW_SDC]]
    set_propagated_clock [all_clocks]
    read_spef [need_file [setting VIEW_SPEF]]

    # A model arc carries no uncertainty, because the parent adds its own.
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]

    # A data input that the SDC leaves without a delay on one side gets one
    # there, at the clocks of its other side or else at every clock, so
    # that its requirement can be read against the model's.
    set clock_ports [setting VIEW_CLOCKS]
    set ::edges [clock_edges]
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    foreach port [all_inputs] {
        if {[get_name $port] in $clock_ports} continue
        set late  [dict keys [port_arrivals $port rise max inputs]]
        set early [dict keys [port_arrivals $port rise min inputs]]
        foreach missing {max min} clocks [list $early $late] have [list $late $early] {
            if {[llength $have]} continue
            if {![llength $clocks]} { set clocks [lmap clock [all_clocks] {get_name $clock}] }
            foreach clock $clocks { set_input_delay 0 -clock $clock -$missing -add_delay $port }
        }
    }
} else {
    error "VIEW_SIDE must be flat or model"
}

set_input_transition 0 [all_inputs]
set ::edges [clock_edges]

set table [open $out w]
puts $table "# $side $corner, times in ps"

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
# Outputs come first, ahead of the filtered searches of the inputs. Each
# output is read at two loads that are points of every table of the
# model: its own pin capacitance alone, and 46.08 fF in all. The timer adds
# the pin capacitance to the load that the parent sets.
if {$side eq "model"} {
    set loads [open [setting VIEW_LOADS] w]
    foreach port [all_outputs] {
        set pin [get_lib_pins -of_objects $cell -filter "name == [get_name $port]"]
        puts $loads "[get_name $port]\t[get_property $pin capacitance]"
    }
    close $loads
}
set pin_caps {}
set loads [open [need_file [setting VIEW_LOADS]]]
foreach line [split [string trim [read $loads]] \n] {
    lassign [split $line \t] name capacitance
    dict set pin_caps $name $capacitance
}
close $loads

foreach total {own 46.08} {
    foreach port [all_outputs] {
        set name [get_name $port]
        if {![dict exists $pin_caps $name]} { error "no pin capacitance for $name" }
        set load [expr {$total eq "own" ? 0.0 : $total - [dict get $pin_caps $name]}]
        set_load $load $port
    }

    # A load set after the parasitics is timed wrongly until they are read
    # again.
    if {$side eq "flat"} { read_spef [setting VIEW_SPEF] }
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    foreach port [all_outputs] {
        set name [get_name $port]
        if {$total eq "own"} { puts $table "port\t$name\toutput" }
        foreach check {output_max output_min} direction {max min} {
            foreach edge {rise fall} {
                dict for {clock figure} [port_arrivals $port $edge $direction] {
                    puts $table "arc\t$name\t$check\t$clock\t$edge\t$total\t[ps $figure]\tclock"
                }
            }
        }
    }
}
# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set clock_ports [setting VIEW_CLOCKS]
foreach port [all_inputs] {
    set name [get_name $port]
    if {$name in $clock_ports} continue
    puts $table "port\t$name\tinput"
    foreach check {setup hold} direction {max min} {
        foreach edge {rise fall} {
            dict for {clock result} [input_requirements $port $edge $direction] {
                lassign $result figure kind
                puts $table "arc\t$name\t$check\t$clock\t$edge\t-\t[ps $figure]\t$kind"
            }
        }
    }
}

close $table
puts "view_ports: $side $corner written to $out"
