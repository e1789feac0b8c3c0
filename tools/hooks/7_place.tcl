# ============================================================================
# 7_place.tcl -- laypnr's account of the latest paths of the placed block
# ============================================================================
# report_failing_paths is laypnr's own: for each register the worst late
# path, with its logic depth (gates), wire and slack. The 50 latest
# registers with under 100 ps of slack go to the stage's reports.
report_failing_paths -format tsv -slack_max 100 -max_count 50 -file [report_file 7_place_late_paths.tsv]
