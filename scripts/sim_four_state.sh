#!/bin/bash
# ============================================================================
# sim_four_state.sh -- four-state run from unknown state through reset
# ============================================================================
# Usage: scripts/sim_four_state.sh [--skip-reset]
# The bench's xcheck run applies both resets to the RTL started from unknown
# values and then fails on any unknown tvalid, tready, tlast or reg_ack.
# --skip-reset holds both resets off, which must make the run fail.

set -u
cd "$(dirname "$0")/.."

folder=build/tb/four_state
mkdir -p "$folder"
list=$folder/files.f
log=$folder/run.log

plusargs="+test=xcheck +period_ns=1.111"
if [ "${1:-}" = "--skip-reset" ]; then
  plusargs="$plusargs +skip_reset"
elif [ $# -gt 0 ]; then
  echo "usage: $0 [--skip-reset]"
  exit 2
fi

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
if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -e '^ERROR' -e 'BENCH FAIL' "$log"; then
  echo "four-state: no unknown control output after reset"
  exit 0
fi
echo "four-state: FAIL (exit $code), see $log"
grep -m5 -e '^ERROR' -e 'rror' "$log"
exit 1
