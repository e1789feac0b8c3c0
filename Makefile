# ============================================================================
# Makefile -- synthesis and layout flow of the hardened blocks
# ============================================================================
# Targets for each design D with a flow/D/design.mk (gsr_lane now):
#
#   D-synth       synthesis                          build/D/1_synth.v
#   D-floorplan   floorplan, scan flops, power grid  build/D/4_pdn.odb
#   D-gpl         global placement, scan stitching   build/D/5_2_stitch.odb
#   D-place       repair and detailed placement      build/D/7_place.{odb,def,v,png}
#   D-check       floorplan and scan check of the placed block
#   D-equiv       equivalence of the placed netlist with the RTL
#   D-early       sign-off's early checks on the placed DEF
#   D-cts         clock tree and its timing repair       build/D/8_cts.odb
#   D-route       global and detailed route, fill        build/D/10_drt.odb
#   D-final       threshold recovery, final database     build/D/final.{odb,def,v,spef,png}
#   D-gds         layout stream with the kit's cells     build/D/final.gds
#   D-views       abstract and SS/TT/FF timing views     build/D/views/D{.lef,_ss.lib,_tt.lib,_ff.lib}
#   D-equiv-final equivalence of the final netlist with the RTL
#   D-slack       sign-off's slack and electrical checks of the final layout
#   D-signoff     the whole sign-off run (tens of minutes and GB)
#   clean-D       removes build/D
#
#   synth floorplan gpl place check equiv early   the same for gsr_lane
#   ci-flow       gsr_lane through global placement and scan stitching in a
#                 fresh folder, then the flow checks (constraints in both
#                 modes, supplies, macros, log messages)
#   test-checks   feeds each flow check a bad input and expects it to fail
#
# A stage reruns only when the content of one of its inputs or settings
# changes (flow/common/stages.mk), so an edit restarts the flow at the first
# stage that it touches.

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDARY:

include tools/tools.mk
include flow/common/asap7.mk
include flow/common/stages.mk

DESIGNS := $(patsubst flow/%/design.mk,%,$(wildcard flow/*/design.mk))
include $(foreach design,$(DESIGNS),flow/$(design)/design.mk)

# A block with rules of its own keeps them in flow/NAME/NAME.mk.
OWN_FLOWS := $(foreach dir,$(filter-out flow/common/,$(wildcard flow/*/)),$(wildcard $(dir)$(notdir $(dir:/=)).mk))
include $(OWN_FLOWS)
include scripts/checks.mk
include scripts/views.mk
include tests/formal/formal.mk
include ci.mk
include release.mk

# ----------------------------------------------------------------------------
# Targets of each design
# ----------------------------------------------------------------------------
define design_targets
.PHONY: $(1)-synth $(1)-floorplan $(1)-gpl $(1)-place $(1)-check $(1)-equiv $(1)-early clean-$(1)
.PHONY: $(1)-cts $(1)-route $(1)-final $(1)-gds $(1)-views $(1)-equiv-final $(1)-slack $(1)-signoff

$(1)-synth: $(BUILD_ROOT)/$(1)/1_synth.v
$(1)-floorplan: $(BUILD_ROOT)/$(1)/4_pdn.odb
$(1)-gpl: $(BUILD_ROOT)/$(1)/5_2_stitch.odb
$(1)-place: $(BUILD_ROOT)/$(1)/7_place.odb $(BUILD_ROOT)/$(1)/7_place.png

$(1)-check: $(BUILD_ROOT)/$(1)/7_place.odb
	$$(call check_floorplan,$(1),$(BUILD_ROOT)/$(1)/7_place.def,$(BUILD_ROOT)/$(1)/reports/check_floorplan.txt)

$(1)-equiv: $(BUILD_ROOT)/$(1)/7_place.odb
	$$(call equiv_flow,$(1),$(BUILD_ROOT)/$(1)/7_place.v)

$(1)-early: $(BUILD_ROOT)/$(1)/7_place.odb
	signoff run $$($(1).SIGNOFF) --early $(BUILD_ROOT)/$(1)/7_place.def

$(1)-cts: $(BUILD_ROOT)/$(1)/8_cts.odb
$(1)-route: $(BUILD_ROOT)/$(1)/10_drt.odb
$(1)-final: $(BUILD_ROOT)/$(1)/final.odb $(BUILD_ROOT)/$(1)/final.png
$(1)-gds: $(BUILD_ROOT)/$(1)/final.gds
$(1)-views: $(addprefix $(BUILD_ROOT)/$(1)/views/$(1),.lef _ss.lib _tt.lib _ff.lib)

$(1)-equiv-final: $(BUILD_ROOT)/$(1)/final.odb
	$$(call equiv_flow,$(1),$(BUILD_ROOT)/$(1)/final.v,equiv_final)

# Each partial run gets a folder of its own, since a run empties its folder.
$(1)-slack: $(BUILD_ROOT)/$(1)/final.odb
	signoff run $$($(1).SIGNOFF) -j 4 --only slack,electrical --out $(BUILD_ROOT)/signoff/$(1)-slack

$(1)-signoff: $(BUILD_ROOT)/$(1)/1_synth.v $(BUILD_ROOT)/$(1)/final.odb $(BUILD_ROOT)/$(1)/final.gds
	signoff run $$($(1).SIGNOFF) -j 4 $$(SIGNOFF_FLAGS)

clean-$(1):
	rm -rf $(BUILD_ROOT)/$(1)
endef

$(foreach design,$(DESIGNS),$(eval $(call design_targets,$(design))))
$(foreach design,$(DESIGNS),$(call view_rules,$(design)))

.PHONY: synth floorplan gpl place check equiv early
synth: gsr_lane-synth
floorplan: gsr_lane-floorplan
gpl: gsr_lane-gpl
place: gsr_lane-place
check: gsr_lane-check
equiv: gsr_lane-equiv
early: gsr_lane-early

# ----------------------------------------------------------------------------
# Floorplan check
# ----------------------------------------------------------------------------
# $(call check_floorplan,DESIGN,DEF,REPORT[,MORE OPTIONS])
check_floorplan = python3 scripts/check_floorplan.py --def $(2) \
  --tech-lef $(KIT_TECH_LEF) $(addprefix --cell-lef ,$(KIT_CELL_LEFS)) --site $(KIT_SITE) \
  --utilization $($(1).CORE_UTILIZATION) --aspect $($(1).CORE_ASPECT_RATIO) \
  --margin $($(1).CORE_MARGIN_X) $($(1).CORE_MARGIN_Y) --max-layer $($(1).TOP_LAYER) \
  $(foreach side,$($(1).PIN_SIDES),--side '$(side)') --settings flow/$(1)/design.mk \
  --scan-chains $(words $($(1).SCAN_IN_PORTS)) --scan-clock $($(1).SCAN_CLOCK) \
  --scan-enable $($(1).SCAN_ENABLE_PORT) $(foreach pattern,$($(1).SCAN_NO_END),--no-end '$(pattern)') $(4) 2>&1 | tee $(3)

# ----------------------------------------------------------------------------
# Flow checks
# ----------------------------------------------------------------------------
# $(call check_stage,DESIGN,ODB,LOG[,SDC]): constraints, supplies and macros
check_stage = BUILD_DIR=$(dir $(2)) REPORTS_DIR=$(dir $(3))reports \
  FLOW_COMMON=$(FLOW_COMMON) FLOW_SDC=$(if $(4),$(4),$($(1).FUNC_SDC)) TOP=$($(1).TOP) CHECK_ODB=$(2) \
  $(call run_pnr,$(FLOW_COMMON)/check_stage.tcl,$(3))

# $(call check_logs,LOGS): no log line that tools/log_failures.txt lists
check_logs = python3 $(FLOW_COMMON)/check_logs.py $(LOG_FAILURES) $(1)

CI_ROOT := build/gsr_lane/ci

.PHONY: ci-flow ci-flow-checks
ci-flow:
	rm -rf $(CI_ROOT)
	$(MAKE) --no-print-directory BUILD_ROOT=$(CI_ROOT) ci-flow-checks

ci-flow-checks: $(BUILD_ROOT)/gsr_lane/5_2_stitch.odb
	$(call check_stage,gsr_lane,$<,$(BUILD_ROOT)/gsr_lane/logs/check_stage.log)
	$(call check_stage,gsr_lane,$<,$(BUILD_ROOT)/gsr_lane/logs/check_stage_shift.log,$(gsr_lane.SHIFT_SDC))
	$(call check_logs,$(BUILD_ROOT)/gsr_lane/logs/*.log)

# ----------------------------------------------------------------------------
# Tests of the flow checks
# ----------------------------------------------------------------------------
# Each check first passes the lane as built, then gets a bad input and must
# fail on it.
TEST_DIR := build/gsr_lane/test
LANE     := $(BUILD_ROOT)/gsr_lane

# $(call expect_fail,WHAT,COMMAND)
expect_fail = if ( $(2) ) > $(TEST_DIR)/last.log 2>&1; then \
    echo "test-checks: $(1): passed a bad input"; exit 1; \
  else \
    echo "test-checks: $(1): failed as it should"; tail -3 $(TEST_DIR)/last.log; \
  fi

break_stage = FLOW_COMMON=$(FLOW_COMMON) BREAK_KIND=$(1) BREAK_IN=$(2) BREAK_OUT=$(3) \
  BREAK_MACRO=$(KIT_SRAM) BREAK_MACRO_LEF=$(KIT_SRAM_LEF) \
  $(call run_pnr,$(FLOW_COMMON)/break_stage.tcl,$(TEST_DIR)/break_$(1).log)

.PHONY: test-checks
test-checks: $(LANE)/5_2_stitch.odb $(LANE)/7_place.odb
	rm -rf $(TEST_DIR) && mkdir -p $(TEST_DIR)/reports
	@echo "test-checks: the lane as built passes"
	$(call check_stage,gsr_lane,$(LANE)/5_2_stitch.odb,$(TEST_DIR)/good_stage.log) > /dev/null
	$(call check_logs,$(TEST_DIR)/good_stage.log) > /dev/null
	$(call check_floorplan,gsr_lane,$(LANE)/7_place.def,$(TEST_DIR)/good_floorplan.txt) > /dev/null
	@# A constraint that names nothing
	sed '$$a set_false_path -from [get_ports no_such_port]' $(gsr_lane.FUNC_SDC) > $(TEST_DIR)/no_match.sdc
	$(call check_stage,gsr_lane,$(LANE)/5_2_stitch.odb,$(TEST_DIR)/no_match.log,$(TEST_DIR)/no_match.sdc) > /dev/null
	@$(call expect_fail,constraint naming nothing,$(call check_logs,$(TEST_DIR)/no_match.log))
	@# Outputs without a delay
	grep -v 'set_output_delay' $(gsr_lane.FUNC_SDC) > $(TEST_DIR)/no_output_delay.sdc
	@$(call expect_fail,unconstrained endpoints,$(call check_stage,gsr_lane,$(LANE)/5_2_stitch.odb,$(TEST_DIR)/no_output_delay.log,$(TEST_DIR)/no_output_delay.sdc))
	@# A cell off its supply
	$(call break_stage,supply,$(LANE)/5_2_stitch.odb,$(TEST_DIR)/supply.odb) > /dev/null
	@$(call expect_fail,unconnected supply,$(call check_stage,gsr_lane,$(TEST_DIR)/supply.odb,$(TEST_DIR)/supply.log))
	@# A macro across the core's edge
	$(call break_stage,macro,$(LANE)/5_2_stitch.odb,$(TEST_DIR)/macro.odb) > /dev/null
	@$(call expect_fail,illegal macro,$(call check_stage,gsr_lane,$(TEST_DIR)/macro.odb,$(TEST_DIR)/macro.log))
	@# Floorplan: a west pin moved to M6, and a utilization target missed
	awk '/^PINS/ { pins = 1 } /^END PINS/ { pins = 0 } \
	  pins && !done && /LAYER M4/ { sub(/LAYER M4/, "LAYER M6"); done = 1 } { print }' \
	  $(LANE)/7_place.def > $(TEST_DIR)/pin_m6.def
	@$(call expect_fail,pin above M5,$(call check_floorplan,gsr_lane,$(TEST_DIR)/pin_m6.def,$(TEST_DIR)/pin_m6.txt))
	@$(call expect_fail,utilization,$(call check_floorplan,gsr_lane,$(LANE)/7_place.def,$(TEST_DIR)/util.txt,--utilization 70))
	@$(call expect_fail,well taps,$(call check_floorplan,gsr_lane,$(LANE)/7_place.def,$(TEST_DIR)/taps.txt,--tap-distance 10))
	@$(call expect_fail,chain end,$(call check_floorplan,gsr_lane,$(LANE)/7_place.def,$(TEST_DIR)/chain_end.txt,--no-end '*'))
	@# Floorplan: one scan link cut
	sed '0,/ SI )/s// SX )/' $(LANE)/7_place.def > $(TEST_DIR)/chain_cut.def
	@$(call expect_fail,scan chain cut,$(call check_floorplan,gsr_lane,$(TEST_DIR)/chain_cut.def,$(TEST_DIR)/chain_cut.txt))
	@# Stream: the LVT and SLVT cells without their layout
	@$(call expect_fail,stream without cell layouts,python3 $(FLOW_COMMON)/stream.py --def $(LANE)/7_place.def \
	  --lyt $(KIT_LYT) --lef $(KIT_TECH_LEF) $(addprefix --lef ,$(KIT_CELL_LEFS)) --gds $(firstword $(KIT_CELL_GDS)) \
	  --top $(gsr_lane.TOP) --out $(TEST_DIR)/no_cells.gds)
	@# Equivalence: one gate of the placed netlist changed
	sed '0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /' $(LANE)/7_place.v > $(TEST_DIR)/mutant.v
	@$(call expect_fail,equivalence,$(call equiv_flow,gsr_lane,$(TEST_DIR)/mutant.v,equiv_mutant))
	@echo "test-checks: all bad inputs failed"
