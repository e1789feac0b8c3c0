# ============================================================================
# options.tcl -- laypnr's own options of the flow's commands
# ============================================================================
# Sourced once a session by tool_options; each entry adds its words to the
# step that the flow names, substituted when that step runs.

# repair_design: nets behind ports under case analysis get their trees too,
# which laypnr otherwise leaves with all their loads (RSZ-9702).
set ::tool_options(repair_design_held) {-case_ports}

# repair_timing -hold: laypnr pads ends that meet the hold margin narrowly
# and aims repaired ends past it; with HOLD_REPAIR_PAD 0 it repairs the ends
# that miss the margin, to the margin, and leaves the others as they are.
set ::tool_options(repair_hold) {[expr {[setting HOLD_REPAIR_PAD 1] ? "" : "-hold_missed_only"}]}

# clock_tree_synthesis at the top: with CTS_TREE_MAX_SKEW above 0, a bound
# on the skew of the top's register trees, built without regard to the data
# paths, on which the tool otherwise spends skew.
set ::tool_options(cts_tree) {[expr {[setting CTS_TREE_MAX_SKEW 0] > 0 ? "-no_timing -max_skew [setting CTS_TREE_MAX_SKEW]" : ""}]}

# clock_tree_synthesis: a bound on all skew, without which laypnr spends
# skew on data paths, and the slew aimed at on register clock pins.
set ::tool_options(cts) {-max_skew [setting CTS_MAX_SKEW] -max_slew [setting CTS_MAX_SLEW]}
