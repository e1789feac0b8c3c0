# ============================================================================
# check_stage.tcl -- constraint, supply and macro checks of a saved stage
# ============================================================================
source $::env(FLOW_COMMON)/util.tcl

load_stage $::env(CHECK_ODB)
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set setup_report [report_file check_setup.txt]
check_setup -verbose > $setup_report
set handle [open $setup_report r]
set findings [string trim [read $handle]]
close $handle
if {$findings ne ""} {
    lappend failures "check_setup: [lindex [split $findings \n] 0] (see $setup_report)"
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set unconnected [count_unconnected_supplies]
if {$unconnected > 0} { lappend failures "supplies: $unconnected supply pins on no supply net" }
# Before detailed placement the cells stand off their rails, so only the
# grid itself is checked then.
set grid_options {}
if {![setting CHECK_LEGAL 0]} { lappend grid_options -floorplanning }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$grid_options} message]} {
        lappend failures "power grid: $net is not whole ($message)"
    }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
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
puts "check_stage: [llength $macros] macros, $unconnected unconnected supply pins"
foreach failure $failures { puts "check_stage: FAIL $failure" }
if {[llength $failures]} { error "check_stage: [llength $failures] failures" }
puts "check_stage: PASS"
