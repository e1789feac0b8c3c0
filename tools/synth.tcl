# ============================================================================
# synth.tcl -- gatesyn script for one hardened block
# ============================================================================
# Settings arrive as environment variables from tools/tools.mk.

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} {
        return [string trim $::env($name)]
    }
    if {$default eq "" } { error "synth.tcl: $name is not set" }
    return $default
}

proc read_list {path} {
    set handle [open $path r]
    set words {}
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line ne ""} { lappend words $line }
    }
    close $handle
    return $words
}

set top     [setting SYN_TOP]
set out     [setting SYN_OUT]
set reports [setting SYN_REPORTS]
file mkdir $out $reports

set_thread_count [setting SYN_THREADS 8]

# ----------------------------------------------------------------------------
# Libraries, RVT first
# ----------------------------------------------------------------------------
file mkdir [setting SYN_LIB_CACHE]
read_liberty -cache [setting SYN_LIB_CACHE] {*}[setting SYN_LIBS]
set_dont_use [setting SYN_DONT_USE]
read_lef {*}[setting SYN_LEFS]
source [setting SYN_SET_RC]

set_tie_cells -per_port -high [setting SYN_TIE_HIGH] -low [setting SYN_TIE_LOW]

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
set options [list -top $top -ignore_assertions]
foreach dir [read_list [setting SYN_INC]] { lappend options -include $dir }
foreach define [read_list [setting SYN_DEFINES]] { lappend options -define $define }
read_rtl {*}$options {*}[read_list [setting SYN_FILES]]

# ----------------------------------------------------------------------------
# Registers, polarity, clock gates and hierarchy
# ----------------------------------------------------------------------------
# Registers pair by name with the RTL, so that the equivalence checks and
# the scan chains see every register of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set keep [setting SYN_KEEP none]
if {$keep ne "none"} { set_keep_hierarchy {*}$keep }

set_clock_gating -cells [setting SYN_CLOCK_GATE]

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------
read_sdc -read_dir [setting SYN_SDC_DIR] [setting SYN_SDC]

# Scan flops, swapped in after synthesis, need some 20 ps more setup than
# the plain flops that synthesis times, so it aims below the period.
set_layout_estimate -figures [list aim [setting SYN_AIM 1.0]]

synthesize -effort [setting SYN_EFFORT medium] -stages $out/stages
write_hints $out/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_netlist $out/$top.v
write_register_record $out/$top.registers.txt
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 -group_path_count 20 > $reports/synth_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/synth_electrical.txt
report_self_check > $reports/synth_self_check.txt
