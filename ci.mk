# ============================================================================
# ci.mk -- checks run on every landing
# ============================================================================
# make ci runs, in a fresh folder under build/ci:
#   model and tables    floating-point bounds, table freshness, lane test
#   sign-off, function  lock, design, bench and coverage at both levels
#                       (coverage from RTL freeze on), mutants at the top,
#                       and the four-state simulation through reset
#   lane layout         through placement, flow and floorplan checks,
#                       equivalence with the RTL, early sign-off
#   top                 synthesis and early sign-off of the synthesized netlist

CI_BUILD := build/ci

.PHONY: ci ci-model ci-function ci-layout
ci: ci-model ci-function ci-layout
	@echo "ci: every check passed"

ci-model:
	cd model && python3 check_float.py
	python3 model/gen_tables.py --check
	python3 model/gen_cases.py --check
	tests/lane/run.sh

ci-function:
	signoff run signoff/silene_gsr.toml --only lock,design,bench,coverage,mutants --out $(CI_BUILD)/signoff_top
	signoff run signoff/gsr_lane.toml --only lock,design,bench,coverage --out $(CI_BUILD)/signoff_lane
	$(MAKE) --no-print-directory BUILD_ROOT=$(CI_BUILD)/function checks-four-state

ci-layout:
	$(MAKE) --no-print-directory ci-flow
	rm -rf $(CI_BUILD)/layout
	$(MAKE) --no-print-directory BUILD_ROOT=$(CI_BUILD)/layout gsr_lane-place gsr_lane-check gsr_lane-equiv
	signoff run signoff/gsr_lane.toml --early $(CI_BUILD)/layout/gsr_lane/7_place.def
	$(MAKE) --no-print-directory BUILD_ROOT=$(CI_BUILD)/layout silene_gsr-synth
	signoff run signoff/silene_gsr.toml --early $(CI_BUILD)/layout/silene_gsr/1_synth.v \
	  -D tile_views=$(CI_BUILD)/layout/silene_gsr/tile
