#!/usr/bin/env bash
# ============================================================================
# run.sh -- runs the lane testbench for each lane size
# ============================================================================
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
build="${root}/build/rtl_lane/tb"
cases="${LANE_CASES:-${root}/tests/cases/lane}"
threads="${LANE_THREADS:-4}"
only_pixels="${LANE_PIXELS:-16 8 12}"

sources=(
  "${root}/rtl/gsr_pkg.sv"
  "${root}/tb/models/ICGx1_ASAP7_75t_R.sv"
  "${root}/rtl/wrap/gsr_clock_gate.sv"
  "${root}/rtl/lane/lane_mult.sv"
  "${root}/rtl/lane/lane_exp.sv"
  "${root}/rtl/lane/lane_alpha.sv"
  "${root}/rtl/lane/lane_recip.sv"
  "${root}/rtl/lane/lane_pixstate.sv"
  "${root}/rtl/lane/lane_blend.sv"
  "${root}/rtl/lane/lane_accum.sv"
  "${root}/rtl/lane/lane_grad.sv"
  "${root}/rtl/lane/gsr_lane.sv"
  "${root}/tests/lane/lane_tb.sv"
)

failed=0
passed=0
for pixels in ${only_pixels}; do
  folder="${build}/p${pixels}"
  mkdir -p "${folder}"
  verilator --binary --timing -j "${threads}" --top-module lane_tb \
    -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM -Wno-MULTIDRIVEN \
    -DGSR_PIXELS="${pixels}" -I"${root}/rtl/lane" \
    --Mdir "${folder}/obj" -o lane_tb "${sources[@]}" > "${folder}/build.log" 2>&1 || {
      echo "build failed for ${pixels} pixels, see ${folder}/build.log"
      exit 1
    }

  for info in "${cases}"/p"${pixels}"_*_info.hex; do
    name="$(basename "${info}" _info.hex)"
    log="${folder}/${name}.log"
    if "${folder}/obj/lane_tb" +case="${cases}/${name}" > "${log}" 2>&1 \
        && grep -q "^lane_tb: PASS" "${log}"; then
      passed=$((passed + 1))
      grep "^lane_tb: PASS" "${log}"
    else
      failed=$((failed + 1))
      echo "lane_tb: FAIL ${name}, see ${log}"
      head -40 "${log}"
    fi
  done
done

echo "${passed} passed, ${failed} failed"
[ "${failed}" -eq 0 ] && [ "${passed}" -gt 0 ]
