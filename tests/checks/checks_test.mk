# ============================================================================
# checks_test.mk -- bad inputs that each own check must fail
# ============================================================================
# Each bad input must fail for the reason given beside it, and each good one
# must pass, so that a check that always fails is caught too.

CHECKS_TEST  := $(CHECKS_DIR)/test
CHECKS_CASES := tests/cases/checks

# $(call checks_pass,LABEL,COMMAND)
checks_pass = if ( $(2) ) > $(CHECKS_TEST)/$(1).log 2>&1; then \
    echo "checks-test: $(1): passed as it should"; \
  else \
    echo "checks-test: $(1): failed a good input, see $(CHECKS_TEST)/$(1).log"; exit 1; \
  fi

# $(call checks_fail,LABEL,REASON,COMMAND)
checks_fail = if ( $(3) ) > $(CHECKS_TEST)/$(1).log 2>&1; then \
    echo "checks-test: $(1): passed a bad input"; exit 1; \
  elif ! grep -q -e '$(2)' $(CHECKS_TEST)/$(1).log; then \
    echo "checks-test: $(1): failed, but not on '$(2)', see $(CHECKS_TEST)/$(1).log"; exit 1; \
  else \
    echo "checks-test: $(1): failed as it should"; \
  fi

CHECKS_SCAN_CASE = $(call checks_scan,$(1),scan_pair,0-1:clk,clk,scan_en=1 test_mode=1,,$(CHECKS_TEST)/$(2))
CHECKS_VT_CASE   = python3 scripts/vt_mix.py --netlist $(strip $(1)) --top $(strip $(2)) \
  $(addprefix --liberty ,$(KIT_LIBS_TT)) --report $(CHECKS_TEST)/$(strip $(3)).txt
CHECKS_VT_SUM    = python3 -c "import json, sys; \
  sys.exit(abs(json.load(open('$(CHECKS_TEST)/vt_good.json'))['total_leakage_uw'] - 0.0158622) > 1e-6)"
CHECKS_POWER_CASE = python3 scripts/power_breakdown.py --netlist $(CHECKS_CASES)/scan_pair.v --top scan_pair \
  $(addprefix --liberty ,$(KIT_LIBS_FF)) --instances $(strip $(1)) --activity $(strip $(2)) \
  --report $(CHECKS_TEST)/$(strip $(3)).txt
CHECKS_LANE_DEF  = $(call checks_def,gsr_lane)
CHECKS_LANE_SPEF = $(call checks_spef,gsr_lane,SS)

.PHONY: checks-test
checks-test:
	@rm -rf $(CHECKS_TEST) && mkdir -p $(CHECKS_TEST)
	@# Scan shift: two short chains, one through a lockup latch, then one
	@# link cut, a clock gate left shut, the latch held shut, and one link of
	@# the lane cut
	@$(call checks_pass,scan_good,$(call CHECKS_SCAN_CASE,$(CHECKS_CASES)/scan_pair.v,scan_good))
	@grep -q 'lockup (\.CLK(clk)' $(CHECKS_CASES)/scan_pair.v
	@sed 's/lockup (\.CLK(clk)/lockup (.CLK(1'"'"'b1)/' $(CHECKS_CASES)/scan_pair.v > $(CHECKS_TEST)/scan_latch_shut.v
	@$(call checks_fail,scan_latch_shut,unknown bits,$(call CHECKS_SCAN_CASE,$(CHECKS_TEST)/scan_latch_shut.v,scan_latch_shut))
	@sed 's/\.SI(link_12_inverted)/.SI()/' $(CHECKS_CASES)/scan_pair.v > $(CHECKS_TEST)/scan_cut.v
	@$(call checks_fail,scan_cut,chain ends at net,$(call CHECKS_SCAN_CASE,$(CHECKS_TEST)/scan_cut.v,scan_cut))
	@sed 's/\.SE(scan_en_buffered)/.SE(floating)/' $(CHECKS_CASES)/scan_pair.v > $(CHECKS_TEST)/scan_gate.v
	@$(call checks_fail,scan_gate,unknown bits,$(call CHECKS_SCAN_CASE,$(CHECKS_TEST)/scan_gate.v,scan_gate))
	@sed '0,/\.SI([^)]*)/s//.SI()/' $(call checks_netlist,gsr_lane) > $(CHECKS_TEST)/lane_cut.v
	@$(call checks_fail,scan_lane_cut,unknown bits,$(call checks_scan,$(CHECKS_TEST)/lane_cut.v,gsr_lane,\
	  $(CHECKS_CHAINS.gsr_lane),$(CHECKS_CLOCKS.gsr_lane),$(CHECKS_HOLD.gsr_lane),,$(CHECKS_TEST)/scan_lane_cut))
	@# Vt mix: a mixed netlist, one of SLVT cells only, a DEF without
	@# components and a missing input
	@$(call checks_pass,vt_good,$(call CHECKS_VT_CASE,$(CHECKS_CASES)/vt_mixed.v,vt_mixed,vt_good))
	@$(call checks_fail,vt_all_slvt,missed SLVT,$(call CHECKS_VT_CASE,$(CHECKS_CASES)/vt_all_slvt.v,vt_all_slvt,vt_all_slvt))
	@printf 'VERSION 5.8 ;\nDESIGN empty ;\nEND DESIGN\n' > $(CHECKS_TEST)/empty.def
	@$(call checks_fail,vt_no_components,no COMPONENTS,$(call checks_vt,$(CHECKS_TEST)/empty.def,$(CHECKS_TEST)/vt_empty.txt))
	@$(call checks_fail,vt_missing,is missing,$(call checks_vt,$(CHECKS_TEST)/none.def,$(CHECKS_TEST)/vt_none.txt))
	@# Vt leakage: the mixed netlist sums the Liberty groups without a when
	@# condition (15,862.2 pW over its eight cells), one SS file among the TT
	@# ones and a sign-off report without a leakage figure fail
	@$(call checks_pass,vt_leakage_sum,$(CHECKS_VT_SUM))
	@$(call checks_fail,vt_mixed_corners,disagree on conditions,python3 scripts/vt_mix.py \
	  --netlist $(CHECKS_CASES)/vt_mixed.v --top vt_mixed \
	  $(addprefix --liberty ,$(subst INVBUF_RVT_TT,INVBUF_RVT_SS,$(KIT_LIBS_TT))) --report $(CHECKS_TEST)/vt_corners.txt)
	@echo '{"figures": {}}' > $(CHECKS_TEST)/signoff_no_power.json
	@$(call checks_fail,vt_signoff_no_power,gives no leakage_power_mw,$(call CHECKS_VT_CASE,$(CHECKS_CASES)/vt_mixed.v,\
	  vt_mixed,vt_signoff) --signoff-report $(CHECKS_TEST)/signoff_no_power.json)
	@# Power breakdown: the scan pair with its power table and activity, then
	@# an unreadable activity line and a cell missing from the table
	@$(call checks_pass,power_good,$(call CHECKS_POWER_CASE,$(CHECKS_CASES)/power_pair.tsv,$(CHECKS_CASES)/power_pair.tcl,power_good))
	@grep -q 'gate (3 groups) *1 *3 *0.250' $(CHECKS_TEST)/power_good.txt
	@sed 's/{1e+06 0.25}/{1e+06}/' $(CHECKS_CASES)/power_pair.tcl > $(CHECKS_TEST)/power_bad.tcl
	@$(call checks_fail,power_bad_activity,unparsed line,$(call CHECKS_POWER_CASE,$(CHECKS_CASES)/power_pair.tsv,$(CHECKS_TEST)/power_bad.tcl,power_bad_activity))
	@grep -v '^flop_4' $(CHECKS_CASES)/power_pair.tsv > $(CHECKS_TEST)/power_short.tsv
	@$(call checks_fail,power_short_table,missing from the power table,$(call CHECKS_POWER_CASE,$(CHECKS_TEST)/power_short.tsv,$(CHECKS_CASES)/power_pair.tcl,power_short_table))
	@# Cache latency: three cycles, then two more register stages, one lane
	@# pin left open, a lockup latch on a scan hop (passes) and a latch on
	@# the data path
	@python3 tests/checks/cache_case.py $(CHECKS_TEST)/cache
	@$(call checks_pass,cache_good,$(call checks_cache,$(CHECKS_TEST)/cache/good.v,$(CHECKS_TEST)/cache/lane.v,\
	  $(CHECKS_TEST)/cache_good.txt,case_top,case_lane))
	@$(call checks_fail,cache_slow,over the limit,$(call checks_cache,$(CHECKS_TEST)/cache/slow.v,\
	  $(CHECKS_TEST)/cache/lane.v,$(CHECKS_TEST)/cache_slow.txt,case_top,case_lane))
	@$(call checks_fail,cache_open,reached from no SRAM,$(call checks_cache,$(CHECKS_TEST)/cache/open.v,\
	  $(CHECKS_TEST)/cache/lane.v,$(CHECKS_TEST)/cache_open.txt,case_top,case_lane))
	@$(call checks_pass,cache_lockup,$(call checks_cache,$(CHECKS_TEST)/cache/lockup.v,$(CHECKS_TEST)/cache/lane.v,\
	  $(CHECKS_TEST)/cache_lockup.txt,case_top,case_lane))
	@$(call checks_fail,cache_latch,whose stages are not counted,$(call checks_cache,$(CHECKS_TEST)/cache/latch.v,\
	  $(CHECKS_TEST)/cache/lane.v,$(CHECKS_TEST)/cache_latch.txt,case_top,case_lane))
	@# Clock networks: the lane passes under its own SDC, and fails on a
	@# copy without the clock path limit, on a limit of 40 ps, and on missing
	@# parasitics, whole or for one net. The top fails on a limit that
	@# names cfg_clk only, and the flat read on a missing tile SPEF.
	@$(call checks_pass,clock_good,$(call checks_clock,gsr_lane,SS,func,$(CHECKS_LANE_DEF),$(CHECKS_LANE_SPEF),\
	  constraints/gsr_lane.func.sdc,$(CHECKS_TEST)/clock_good.txt))
	@sed '/^set_max_transition -clock_path/d' constraints/gsr_lane.func.sdc > $(CHECKS_TEST)/clock_no_limit.sdc
	@$(call checks_fail,clock_no_limit,sets no clock slew limit on clk,$(call checks_clock,gsr_lane,SS,func,\
	  $(CHECKS_LANE_DEF),$(CHECKS_LANE_SPEF),$(CHECKS_TEST)/clock_no_limit.sdc,$(CHECKS_TEST)/clock_no_limit.txt))
	@sed 's/^\(set_max_transition -clock_path\) [0-9.]*/\1 40.0/' constraints/gsr_lane.func.sdc > $(CHECKS_TEST)/clock_tight.sdc
	@grep -q '^set_max_transition -clock_path 40.0 ' $(CHECKS_TEST)/clock_tight.sdc
	@$(call checks_fail,clock_tight,over the slew limit of 40.0 ps,$(call checks_clock,gsr_lane,SS,func,\
	  $(CHECKS_LANE_DEF),$(CHECKS_LANE_SPEF),$(CHECKS_TEST)/clock_tight.sdc,$(CHECKS_TEST)/clock_tight.txt))
	@$(call checks_fail,clock_no_spef,is missing,$(call checks_clock,gsr_lane,SS,func,$(CHECKS_LANE_DEF),\
	  $(CHECKS_TEST)/none.spef,constraints/gsr_lane.func.sdc,$(CHECKS_TEST)/clock_no_spef.txt))
ifeq ($(CHECKS_STAGE),final)
	@awk '/^\*D_NET/ && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
	  $(CHECKS_LANE_SPEF) > $(CHECKS_TEST)/one_net_less.spef
	@$(call checks_fail,clock_spef_cut,drivers have no parasitics,$(call checks_clock,gsr_lane,SS,func,\
	  $(CHECKS_LANE_DEF),$(CHECKS_TEST)/one_net_less.spef,constraints/gsr_lane.func.sdc,\
	  $(CHECKS_TEST)/clock_spef_cut.txt))
	@sed 's/^\(set_max_transition -clock_path [0-9.]*\) .*/\1 [get_clocks cfg_clk]/' \
	  constraints/silene_gsr.func.sdc > $(CHECKS_TEST)/clock_one_clock.sdc
	@grep -q '^set_max_transition -clock_path [0-9.]* \[get_clocks cfg_clk\]$$' $(CHECKS_TEST)/clock_one_clock.sdc
	@$(call checks_fail,clock_top_one_clock,sets no clock slew limit on clk,$(call checks_clock,silene_gsr,SS,func,\
	  $(call checks_def,silene_gsr),$(call checks_spef,silene_gsr,SS),$(CHECKS_TEST)/clock_one_clock.sdc,\
	  $(CHECKS_TEST)/clock_top_one_clock.txt))
	@$(call checks_fail,clock_flat_no_spef,is missing,$(call checks_clock_flat,SS,func,\
	  $(call checks_netlist,silene_gsr),$(call checks_netlist,gsr_lane),$(call checks_spef,silene_gsr,SS),\
	  $(CHECKS_TEST)/none.spef,constraints/silene_gsr.func.sdc,$(CHECKS_TEST)/clock_flat_no_spef.txt))
	@# Floorplan of the routed top: a lockup latch on the capturing flop's
	@# clock, and one whose output is taken off the chain. They need a top
	@# built with the scan restitch, which alone places lockup latches.
ifeq ($(silene_gsr.SCAN_RESTITCH),1)
	@python3 $(TOP_FLOW)/bad_def.py lockup_on_capture $(call checks_def,silene_gsr) $(CHECKS_TEST)/lockup_on_capture.def
	@$(call checks_fail,floorplan_lockup_clock,FAIL chain 0 (clk): every lockup latch,\
	  $(call check_top_floorplan,$(CHECKS_TEST)/lockup_on_capture.def,/dev/null))
	@python3 $(TOP_FLOW)/bad_def.py open_lockup $(call checks_def,silene_gsr) $(CHECKS_TEST)/open_lockup.def
	@$(call checks_fail,floorplan_open_lockup,has no chain output,\
	  $(call check_top_floorplan,$(CHECKS_TEST)/open_lockup.def,/dev/null))
else
	@echo "checks-test: floorplan_lockup_clock, floorplan_open_lockup: not run, the routed top has no lockup latch (SCAN_RESTITCH 0)"
endif
	@# Routed tile: a lockup latch taken off its clock
ifeq ($(gsr_lane.SCAN_RESTITCH),1)
	@grep -q ' ( scan_lockup_0 CLK )' $(CHECKS_LANE_DEF)
	@sed 's/ ( scan_lockup_0 CLK )//' $(CHECKS_LANE_DEF) > $(CHECKS_TEST)/lane_lockup_unclocked.def
	@$(call checks_fail,floorplan_lane_lockup,not on the clock net of the flop ahead,\
	  $(call check_floorplan,gsr_lane,$(CHECKS_TEST)/lane_lockup_unclocked.def,/dev/null))
else
	@echo "checks-test: floorplan_lane_lockup: not run, the routed tile has no lockup latch (SCAN_RESTITCH 0)"
endif
endif
	@# Hold cells: the lane's count under a limit of its own count passes,
	@# under a limit of one cell fails, and a netlist without hold cells fails
	@$(call checks_pass,hold_good,python3 scripts/hold_cells.py --netlist $(call checks_netlist,gsr_lane) --top gsr_lane \
	  $(addprefix --liberty ,$(KIT_LIBS_FF)) --limit 100000 --report $(CHECKS_TEST)/hold_good.txt)
	@$(call checks_fail,hold_over,FAIL,python3 scripts/hold_cells.py --netlist $(call checks_netlist,gsr_lane) --top gsr_lane \
	  $(addprefix --liberty ,$(KIT_LIBS_FF)) --limit 1 --report $(CHECKS_TEST)/hold_over.txt)
	@sed 's/ hold\([0-9]\)/ delay\1/' $(call checks_netlist,gsr_lane) > $(CHECKS_TEST)/hold_none.v
	@$(call checks_fail,hold_none,is named like,python3 scripts/hold_cells.py --netlist $(CHECKS_TEST)/hold_none.v --top gsr_lane \
	  $(addprefix --liberty ,$(KIT_LIBS_FF)) --limit 100000 --report $(CHECKS_TEST)/hold_none.txt)
	@# Flat timing: a core period of 200 ps, and a missing lane netlist
	@sed 's/^set core_period 1111.0$$/set core_period 200.0/' constraints/silene_gsr.func.sdc > $(CHECKS_TEST)/flat_fast.sdc
	@grep -q '^set core_period 200.0$$' $(CHECKS_TEST)/flat_fast.sdc
	@$(call checks_fail,flat_fast_clock,FAIL setup slack,$(call checks_flat,SS,func,$(call checks_netlist,silene_gsr),\
	  $(call checks_netlist,gsr_lane),$(CHECKS_TEST)/flat_fast.sdc,$(CHECKS_TEST)/flat_fast.txt))
	@$(call checks_fail,flat_missing,is missing,$(call checks_flat,SS,func,$(call checks_netlist,silene_gsr),\
	  $(CHECKS_TEST)/none.v,constraints/silene_gsr.func.sdc,$(CHECKS_TEST)/flat_missing.txt))
	@# Four-state simulation: the RTL through both resets passes, with the
	@# resets held off it fails on an unknown control output, and without
	@# the simulator on the path it fails
	@$(call checks_pass,four_state_good,scripts/sim_four_state.sh --work $(CHECKS_TEST)/four_state_good)
	@$(call checks_fail,four_state_no_reset,control output unknown,\
	  scripts/sim_four_state.sh --skip-reset --work $(CHECKS_TEST)/four_state_no_reset)
	@$(call checks_fail,four_state_no_simulator,FAIL (exit 127),\
	  env PATH=/usr/bin:/bin scripts/sim_four_state.sh --work $(CHECKS_TEST)/four_state_no_simulator)
	@echo "checks-test: every bad input failed"
