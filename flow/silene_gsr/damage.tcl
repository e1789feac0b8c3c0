# ============================================================================
# damage.tcl -- saved top stage with one supply or macro fault
# ============================================================================
# Writes a copy of a database with the fault that CHECK_DAMAGE names, so
# that the flow check can be seen to fail on it.

source [file join [file dirname [info script]] load.tcl]

load_libraries
read_db [setting CHECK_ODB]
set block [ord::get_db_block]

switch [setting CHECK_DAMAGE] {
    supply {
        # One cell loses its power pin.
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} continue
            set pin [$inst findITerm VDD]
            if {$pin ne "NULL"} { $pin disconnect; break }
        }
    }
    overlap {
        # Tile 1 is moved onto tile 0.
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] ne "gsr_lane"} continue
            if {[regexp {\[0\\?\]} [$inst getName]]} { set first $inst }
            if {[regexp {\[1\\?\]} [$inst getName]]} { set second $inst }
        }
        set box [$first getBBox]
        $second setPlacementStatus PLACED
        $second setLocation [expr {[$box xMin] + 1000}] [$box yMin]
    }
    default { stage_fail "unknown damage [setting CHECK_DAMAGE]" }
}

write_db [setting CHECK_OUT]
