# ============================================================================
# compare_views.tcl -- Liberty model arcs against the routed top
# ============================================================================
# Usage: tclsh scripts/compare_views.tcl MODEL.tsv FLAT.tsv BOUND_PS REPORT

lassign $argv model_table flat_table bound report_path
if {$report_path eq "" || ![string is double -strict $bound]} {
    puts stderr "usage: compare_views.tcl MODEL.tsv FLAT.tsv BOUND_PS REPORT"
    exit 2
}

# {ports {name direction} arcs {key {ps kind}} title line} of a table
proc read_table {path} {
    if {![file isfile $path]} { error "table $path is missing" }
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set title [string trimleft [lindex $lines 0] "# "]
    set ports {}
    set arcs {}
    foreach line [lrange $lines 1 end] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            port { dict set ports [lindex $fields 1] [lindex $fields 2] }
            arc {
                if {[llength $fields] != 8 || ![string is double -strict [lindex $fields 6]]} {
                    error "$path: line not understood: $line"
                }
                dict set arcs [lrange $fields 1 5] [lrange $fields 6 7]
            }
            default { error "$path: line not understood: $line" }
        }
    }
    if {![dict size $ports]} { error "$path lists no port" }
    list ports $ports arcs $arcs title $title
}

# Port classes, first match wins
set classes {
    {stream inputs}    input  {^(s_gauss|s_dloss)_t|^m_(color|grad)_tready$}
    {stream outputs}   output {^m_(color|grad)_t|^s_(gauss|dloss)_tready$}
    {register inputs}  input  {^reg_}
    {register outputs} output {^reg_}
    {resets}           input  {^(rst_n|cfg_rst_n)$}
    {scan and test}    input  {^(scan_|test_mode$)}
    {scan outputs}     output {^scan_out}
}

proc port_class {name direction} {
    foreach {class wanted pattern} $::classes {
        if {$direction eq $wanted && [regexp $pattern $name]} { return $class }
    }
    return "other $direction"
}

if {[catch {
    set model [read_table $model_table]
    set flat  [read_table $flat_table]
} message]} {
    puts stderr "compare_views: $message"
    exit 1
}

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
set model_arcs [dict get $model arcs]
set flat_arcs  [dict get $flat arcs]
set faults {}
set worst {}
set counts {}

dict for {name direction} [dict get $flat ports] {
    if {![dict exists [dict get $model ports] $name]} { lappend faults "$name: port missing from the model" }
}
dict for {name direction} [dict get $model ports] {
    if {![dict exists [dict get $flat ports] $name]} { lappend faults "$name: port not on the routed top" }
    dict incr counts [port_class $name $direction],ports
}

foreach key [lsort -unique [concat [dict keys $model_arcs] [dict keys $flat_arcs]]] {
    lassign $key name check clock edge load
    set direction [expr {[dict exists [dict get $model ports] $name] ? [dict get $model ports $name] : [dict get $flat ports $name]}]
    set class [port_class $name $direction]
    set label "$name $check $edge against $clock[expr {$load eq "-" ? "" : " at load $load"}]"
    if {![dict exists $model_arcs $key]} {
        lappend faults "$label: arc missing from the model"
        continue
    }
    if {![dict exists $flat_arcs $key]} {
        lappend faults "$label: arc not timed on the routed top"
        continue
    }
    lassign [dict get $model_arcs $key] model_ps
    lassign [dict get $flat_arcs $key] flat_ps kind
    set difference [expr {$model_ps - $flat_ps}]
    dict incr counts $class,arcs
    if {$kind eq "exception"} { dict incr counts $class,exceptions }
    if {abs($difference) > $bound} {
        lappend faults [format "%s: model %.2f ps, routed top %.2f ps" $label $model_ps $flat_ps]
        dict incr counts $class,over
    }
    if {![dict exists $worst $class] || abs($difference) > abs([lindex [dict get $worst $class] 0])} {
        dict set worst $class [list $difference $label]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report [open $report_path w]
proc say {line} {
    puts $line
    puts $::report $line
}

say "Model:      [dict get $model title]"
say "Routed top: [dict get $flat title]"
say "Bound:      $bound ps"
say ""
say [format "%-17s %5s %5s %5s %5s  %9s  %s" "Class" Ports Arcs Exc Over "Largest" "Arc"]
set largest {}
foreach {class wanted pattern} [concat $classes {{other input} input {} {other output} output {}}] {
    if {![dict exists $counts $class,ports]} continue
    set arcs [expr {[dict exists $counts $class,arcs] ? [dict get $counts $class,arcs] : 0}]
    set exceptions [expr {[dict exists $counts $class,exceptions] ? [dict get $counts $class,exceptions] : 0}]
    set over [expr {[dict exists $counts $class,over] ? [dict get $counts $class,over] : 0}]
    if {[dict exists $worst $class]} {
        lassign [dict get $worst $class] difference label
        set shown [format %+.2f $difference]
        if {$largest eq "" || abs($difference) > abs([lindex $largest 0])} { set largest [list $difference $label] }
    } else {
        lassign {"" "no arcs"} shown label
    }
    say [format "%-17s %5d %5d %5d %5d  %9s  %s" $class [dict get $counts $class,ports] $arcs $exceptions $over $shown $label]
}
say ""
if {$largest ne ""} { say [format "Largest difference: %+.2f ps, %s" {*}$largest] }
foreach fault $faults { say "FAULT $fault" }
if {[llength $faults]} {
    say "VIEWS FAIL: [llength $faults] faults"
    close $report
    exit 1
}
say "VIEWS PASS"
close $report
