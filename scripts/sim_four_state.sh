#!/bin/bash
# ============================================================================
# sim_four_state.sh -- four-state run from unknown state through reset
# ============================================================================
# Usage: scripts/sim_four_state.sh [--skip-reset] [--work DIR]
# The bench's xcheck run applies both resets to the RTL started from unknown
# values and then fails on any unknown tvalid, tready, tlast or reg_ack.
# --skip-reset holds both resets off, which must make the run fail. The
# verdict and the bench's summary go to DIR/four_state.txt.

set -u
cd "$(dirname "$0")/.."

folder=build/tb/four_state
plusargs="+test=xcheck +period_ns=1.111"
label="both resets applied"
while [ $# -gt 0 ]; do
  case "$1" in
    --skip-reset) plusargs="$plusargs +skip_reset"; label="resets held off"; shift ;;
    --work) [ $# -ge 2 ] || { echo "usage: $0 [--skip-reset] [--work DIR]"; exit 2; }; folder=$2; shift 2 ;;
    *) echo "usage: $0 [--skip-reset] [--work DIR]"; exit 2 ;;
  esac
done

mkdir -p "$folder" || exit 1
list=$folder/files.f
log=$folder/run.log
report=$folder/four_state.txt
rm -f "$report" "$log"

# ----------------------------------------------------------------------------
# File list from design.json
# ----------------------------------------------------------------------------
python3 - "$list" "$plusargs" <<'PYTHON' || exit 1
import json
import sys

design = json.load(open("design.json"))
lines = ["--timescale", "1ns/1ps"]
lines += ["-I" + path for path in design["inc"]]
lines += design["files"] + ["tb/models/ICGx1_ASAP7_75t_R.sv", "tb/models/fakeram_256x128.sv"]
lines += design["bench"]["files"] + sys.argv[2].split()
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
PYTHON

# ----------------------------------------------------------------------------
# Run and verdict
# ----------------------------------------------------------------------------
tools/sim_cmd.sh "$list" silene_gsr_tb 1 > "$log" 2>&1
code=$?
verdict=$(grep -v -e '^- ' -e '^[[:space:]]*$' "$log" | tail -1)
summary=$(grep -e '^test xcheck' -e '^note:' "$log")
{
  echo "Four-state run of the xcheck case on the RTL, $label"
  echo "simulator exit code $code, bench verdict '${verdict:-none}'"
  [ -n "$summary" ] && echo "$summary"
} > "$report"

if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && [ -n "$summary" ] && ! grep -q -e '^ERROR' -e 'BENCH FAIL' "$log"; then
  echo "four-state: PASS, no unknown control output after reset" | tee -a "$report"
  exit 0
fi
echo "four-state: FAIL (exit $code), see $log" | tee -a "$report"
{ grep -m3 'control output unknown' "$log"; grep -m2 '^ERROR' "$log"; } | tee -a "$report"
exit 1
