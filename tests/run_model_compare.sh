#!/bin/bash
# ============================================================================
# run_model_compare.sh -- testbench against the model at 8 and 16 pixels
# ============================================================================
# Usage: tests/run_model_compare.sh ["PLUSARGS"...]
# Exits non-zero on any failing run, stale case file or failed build.

set -u
cd "$(dirname "$0")/.."

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=("+test=workload" "+test=groups" "+test=precision" "+test=fields" "+test=backpressure"
        "+test=backpressure +seed=2" "+test=resets" "+test=registers"
        "+test=groups +random_ready +input_gaps +seed=3")
fi
jobs=${JOBS:-4}
seed=${SEED:-1}
status=0

# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------
python3 model/gen_cases.py --check || status=1
python3 model/gen_cases.py --replay || status=1

# ----------------------------------------------------------------------------
# Sources, in the order of design.json
# ----------------------------------------------------------------------------
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t include < <(python3 -c 'import json; print("\n".join("-I" + path for path in json.load(open("design.json"))["inc"]))')
if [ ${#rtl[@]} -eq 0 ]; then
  echo "no RTL files in design.json"
  exit 1
fi

# ----------------------------------------------------------------------------
# Build and run at each size
# ----------------------------------------------------------------------------
for pixels in 8 16; do
  folder=build/tb/p$pixels
  mkdir -p "$folder"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      --x-initial unique --x-assign unique -j "$jobs" -DGSR_PIXELS=$pixels "${include[@]}" \
      --top-module silene_gsr_tb --Mdir "$folder/obj" -o bench \
      "${rtl[@]}" tb/models/*.sv tb/silene_gsr_tb.sv > "$folder/build.log" 2>&1; then
    echo "p$pixels: the bench does not build, see $folder/build.log"
    status=1
    continue
  fi

  for run in "${runs[@]}"; do
    (
      name=$(echo "$run" | tr -d '+' | tr ' =' ',_')
      log=$folder/$name.log
      start=$(date +%s.%N)
      "$folder/obj/bench" $run +verilator+seed+$seed +verilator+rand+reset+2 +period_ns=1.111 > "$log" 2>&1
      code=$?
      seconds=$(echo "$(date +%s.%N) - $start" | bc)
      verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^[[:space:]]*$' "$log" | tail -1)
      if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -e '^%Error' -e 'BENCH FAIL' "$log"; then
        printf "p%-2d %-45s pass %6.1f s\n" "$pixels" "$run" "$seconds"
      else
        printf "p%-2d %-45s FAIL %6.1f s  %s\n" "$pixels" "$run" "$seconds" "$(grep -m1 -e ERROR -e '%Error' "$log")"
        exit 1
      fi
    ) &
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n || status=1
    done
  done
  while [ "$(jobs -rp | wc -l)" -gt 0 ]; do
    wait -n || status=1
  done
done

if [ $status -ne 0 ]; then
  echo "model comparison FAILED"
else
  echo "model comparison passed"
fi
exit $status
