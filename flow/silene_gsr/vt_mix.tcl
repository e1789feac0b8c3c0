# ============================================================================
# vt_mix.tcl -- threshold flavours of the top's own cells
# ============================================================================

# Flavour of a kit cell from its name, empty for other masters
proc vt_flavour {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
        return [dict get {R RVT L LVT SL SLVT} $suffix]
    }
    return ""
}

# Taps, fill and decap cells carry no logic and are left out.
proc vt_counted {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 0 }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} { return 0 }
    expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}
}

# {flavour {count area_um2}} over the top's cells
proc vt_mix {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set mix [dict create RVT {0 0.0} LVT {0 0.0} SLVT {0 0.0}]
    foreach inst [$block getInsts] {
        if {![vt_counted $inst]} continue
        set flavour [vt_flavour [[$inst getMaster] getName]]
        if {$flavour eq ""} continue
        lassign [dict get $mix $flavour] count area
        set master [$inst getMaster]
        dict set mix $flavour [list [incr count] [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
    }
    return $mix
}

# Lines of a report: count, share and area by flavour
proc vt_lines {label mix} {
    set total 0
    dict for {flavour values} $mix { incr total [lindex $values 0] }
    set lines {}
    dict for {flavour values} $mix {
        lassign $values count area
        lappend lines [format "%-8s %-5s %7d cells %6.1f %% %10.1f um2" $label $flavour $count \
            [expr {$total ? 100.0 * $count / $total : 0.0}] $area]
    }
    return $lines
}

proc vt_share {mix flavour} {
    set total 0
    dict for {name values} $mix { incr total [lindex $values 0] }
    expr {$total ? 100.0 * [lindex [dict get $mix $flavour] 0] / $total : 0.0}
}
