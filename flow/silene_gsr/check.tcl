# ============================================================================
# check.tcl -- constraints, supplies and macros of a saved top stage
# ============================================================================
# Fails on a port with no budget that is not one of the asynchronous ports,
# any gap that check_setup finds besides unconstrained endpoints, a supply
# pin off its net, a broken grid, and a macro that is unplaced, outside the
# core, off the grid or overlapping another. Endpoints that no path of this
# mode reaches are listed, since another mode may time them.

source [file join [file dirname [info script]] load.tcl]

load_libraries
read_db [setting CHECK_ODB]
read_sdc [setting CHECK_SDC]
source [setting FLOW_SET_RC]
estimate_parasitics -placement

set mode [setting CHECK_NAME]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# An endpoint that check_setup lists as unconstrained is still timed where a
# path delay bound (set_max_delay from an asynchronous port) reaches it.
tee -variable findings {check_setup -verbose}
set report [open [setting FLOW_REPORTS]/check_setup_$mode.txt w]
puts -nonewline $report $findings
close $report

set async_ports [setting ASYNC_PORTS]
set section ""
set untimed {}
foreach line [split $findings "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
        if {![regexp {(input ports missing|output ports missing|unconstrained endpoints)} $section]} {
            lappend failures "check_setup: $line"
        }
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq ""} continue
    if {[regexp {ports missing} $section]} {
        set listed 0
        foreach pattern $async_ports { if {[string match $pattern $name]} { set listed 1 } }
        if {!$listed} { lappend failures "$name has no port budget" }
    } elseif {[regexp {unconstrained endpoints} $section]} {
        set object [expr {[string first / $name] >= 0 ? [get_pins $name] : [get_ports $name]}]
        tee -variable path -quiet [list report_checks -to $object -format end]
        if {![regexp {\((MET|VIOLATED)\)} $path]} { lappend untimed $name }
    } else {
        lappend failures "check_setup: $name"
    }
}

set handle [open [setting FLOW_REPORTS]/untimed_$mode.txt w]
foreach name $untimed { puts $handle $name }
close $handle

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set off_net 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} { incr off_net }
    }
}
if {$off_net} { lappend failures "$off_net supply pins on no supply net" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "power grid: $net is not whole ($message)"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} { lappend failures "macro $name is not placed"; continue }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
            [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "check $mode: [llength $macros] macros, $off_net supply pins off their nets, [llength $untimed] endpoints untimed in this mode"
foreach failure [lrange $failures 0 49] { puts "check $mode: FAIL $failure" }
if {[llength $failures]} { stage_fail "check $mode: [llength $failures] failures" }
puts "check $mode: PASS"
