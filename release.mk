# ============================================================================
# release.mk -- full sign-off of both levels and the hand-off views
# ============================================================================
# make signoff              both levels to GDS, the sign-off command on the
#                           tile and then the top (one at a time, for
#                           memory), then the own checks
# make handoff              the views for chip integration, under build/handoff
# make handoff-test-checks  feeds the hand-off SDC check bad inputs
# make release              make signoff under the sign-off command's release
#                           bars (SIGNOFF_FLAGS=--release), then make handoff

.PHONY: signoff release handoff handoff-views handoff-sdc handoff-sdc-check handoff-test-checks
signoff:
	$(MAKE) --no-print-directory gsr_lane-final gsr_lane-gds gsr_lane-views
	$(MAKE) --no-print-directory gsr_lane-signoff
	$(MAKE) --no-print-directory silene_gsr-final silene_gsr-views
	$(MAKE) --no-print-directory silene_gsr-signoff
	$(MAKE) --no-print-directory -k checks

release:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release
	$(MAKE) --no-print-directory handoff

# ----------------------------------------------------------------------------
# Hand-off inputs
# ----------------------------------------------------------------------------
# The hand-off reads the closing layouts, views, sign-off parasitics and
# Vt reports where they stand and never rebuilds them, so none of them is a
# prerequisite. A missing or stale input stops it.
HANDOFF         ?= $(BUILD_ROOT)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_LEVELS  := gsr_lane silene_gsr
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF
# Largest slack difference between a hand-off SDC and its source, in ps.
# Each hand-off SDC is its source as read at the same corner, written with
# six digits, so only rounding may stand between them.
HANDOFF_TOLERANCE ?= 0.5

HANDOFF_TOP  := $(BUILD_ROOT)/silene_gsr
HANDOFF_LANE := $(BUILD_ROOT)/gsr_lane
handoff_lower = $(subst S,s,$(subst F,f,$(subst T,t,$(1))))
handoff_spef  = $(BUILD_ROOT)/signoff/$(1)/parasitics/$(2).spef

# Source, copy: one view each
HANDOFF_FILES := \
  $(HANDOFF_TOP)/final.gds:silene_gsr.gds \
  $(HANDOFF_TOP)/views/silene_gsr.lef:silene_gsr.lef \
  $(foreach corner,ss tt ff,$(HANDOFF_TOP)/views/silene_gsr_$(corner).lib:silene_gsr_$(corner).lib) \
  $(HANDOFF_TOP)/final.v:silene_gsr.v \
  $(HANDOFF_TOP)/final.def:silene_gsr.def \
  $(HANDOFF_LANE)/final.gds:gsr_lane.gds \
  $(HANDOFF_LANE)/views/gsr_lane.lef:gsr_lane.lef \
  $(foreach corner,ss tt ff,$(HANDOFF_LANE)/views/gsr_lane_$(corner).lib:gsr_lane_$(corner).lib) \
  $(HANDOFF_LANE)/final.v:gsr_lane.v \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
    $(call handoff_spef,$(level),$(corner)):$(level)_$(corner).spef)) \
  $(silene_gsr.FP_PIN_ORDER):pin_order.txt

# Vt mix and TT leakage, report:layout that it reads, in the order of the
# hand-off report
HANDOFF_VT := \
  $(CHECKS_DIR)/gsr_lane/vt_mix_before.txt:$(CHECKS_VT_BEFORE.gsr_lane) \
  $(CHECKS_DIR)/gsr_lane/vt_mix.txt:$(HANDOFF_LANE)/final.def \
  $(CHECKS_DIR)/silene_gsr/vt_mix_before.txt:$(CHECKS_VT_BEFORE.silene_gsr) \
  $(CHECKS_DIR)/silene_gsr/vt_mix.txt:$(HANDOFF_TOP)/final.def

# Every view written from a layout must be newer than it: view:layout
HANDOFF_AGES := \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach view,final.gds views/$(level).lef \
    $(foreach corner,ss tt ff,views/$(level)_$(corner).lib),$(BUILD_ROOT)/$(level)/$(view):$(BUILD_ROOT)/$(level)/final.def)) \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS),\
    $(call handoff_spef,$(level),$(corner)):$(BUILD_ROOT)/$(level)/final.def)) \
  $(HANDOFF_VT)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
handoff:
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-sdc
	$(MAKE) --no-print-directory handoff-sdc-check
	cd $(HANDOFF) && sha256sum *.* > SHA256SUMS
	@echo "handoff: every view written to $(HANDOFF) and checked"

handoff-views:
	@missing=0; for pair in $(HANDOFF_FILES) $(HANDOFF_VT); do \
	  file=$${pair%%:*}; test -f $$file || { echo "handoff: $$file is missing"; missing=1; }; done; \
	  test $$missing = 0
	@stale=0; for pair in $(HANDOFF_AGES); do \
	  test $${pair%%:*} -nt $${pair##*:} || { echo "handoff: $${pair%%:*} is older than $${pair##*:}"; stale=1; }; done; \
	  test $$stale = 0
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/checks
	@for pair in $(HANDOFF_FILES); do cp $${pair%%:*} $(HANDOFF)/$${pair##*:}; done
	@for pair in $(HANDOFF_VT); do cat $${pair%%:*}; echo; done > $(HANDOFF)/vt_leakage.rpt
	$(PYTHON_EXE) scripts/handoff_gds.py --top $(HANDOFF)/silene_gsr.gds --top-cell silene_gsr \
	  --block $(HANDOFF)/gsr_lane.gds --block-cell gsr_lane --instances 16 | tee $(HANDOFF)/checks/gds.txt

# ----------------------------------------------------------------------------
# Standalone SDC of each level and mode
# ----------------------------------------------------------------------------
# Each level is read with its macros' abstracts and Liberty, the tile's
# being the hand-off copies.
handoff_lefs.gsr_lane   = $(KIT_TECH_LEF) $(KIT_CELL_LEFS)
handoff_libs.gsr_lane   = $(KIT_LIBS_$(1))
handoff_lefs.silene_gsr = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF) $(HANDOFF)/gsr_lane.lef
handoff_libs.silene_gsr = $(KIT_LIBS_$(1)) $(KIT_SRAM_LIB) $(HANDOFF)/gsr_lane_$(call handoff_lower,$(1)).lib

# $(call handoff_sdc_file,LEVEL,MODE,CORNER): the standalone SDC of one
# level, mode and corner
handoff_sdc_file = $(HANDOFF)/$(1)_$(2)_$(call handoff_lower,$(3)).sdc

# $(call handoff_sdc,LEVEL,MODE,CORNER): one session with that corner alone
handoff_sdc = HANDOFF_TOP=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) \
  HANDOFF_SDC=$($(1).$(if $(filter func,$(2)),FUNC,SHIFT)_SDC) HANDOFF_OUT=$(call handoff_sdc_file,$(1),$(2),$(3)) \
  HANDOFF_LEFS='$(handoff_lefs.$(1))' HANDOFF_LIBS='$(call handoff_libs.$(1),$(3))' \
  HANDOFF_NETLIST=$(HANDOFF)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)_$(3).spef \
  openroad -no_splash -no_init -exit -threads $(HANDOFF_THREADS) scripts/handoff_sdc.tcl \
  > $(HANDOFF)/checks/sdc_$(1)_$(2)_$(3)_write.log 2>&1 || { tail -3 $(HANDOFF)/checks/sdc_$(1)_$(2)_$(3)_write.log; exit 1; }

handoff-sdc:
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  echo "handoff: $(level) SDC in $(mode) mode at $(corner)" && $(call handoff_sdc,$(level),$(mode),$(corner)) && )))true
	@grep -L '^# Generated by' $(HANDOFF)/*.sdc | { ! grep .; }

# ----------------------------------------------------------------------------
# Hand-off SDC read alone
# ----------------------------------------------------------------------------
# $(call handoff_check,LEVEL,MODE,CORNER,SDC,REPORT): a fresh session on the
# hand-off netlist and parasitics, then the source SDC in the same session
handoff_check = HANDOFF_TOP=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_SDC=$(strip $(4)) \
  HANDOFF_SOURCE=$($(1).$(if $(filter func,$(2)),FUNC,SHIFT)_SDC) HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) \
  HANDOFF_LEFS='$(handoff_lefs.$(1))' HANDOFF_LIBS='$(call handoff_libs.$(1),$(3))' \
  HANDOFF_NETLIST=$(HANDOFF)/$(1).v HANDOFF_SPEF=$(HANDOFF)/$(1)_$(3).spef HANDOFF_REPORT=$(strip $(5)) \
  openroad -no_splash -no_init -exit -threads $(HANDOFF_THREADS) scripts/handoff_sdc_check.tcl \
  > $(basename $(strip $(5))).log 2>&1

handoff-sdc-check:
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  echo "handoff: check of the $(level) SDC in $(mode) mode at $(corner)" && \
	  { $(call handoff_check,$(level),$(mode),$(corner),$(call handoff_sdc_file,$(level),$(mode),$(corner)),\
	    $(HANDOFF)/checks/sdc_$(level)_$(mode)_$(corner).txt) || \
	    { cat $(HANDOFF)/checks/sdc_$(level)_$(mode)_$(corner).txt; exit 1; }; } && )))true
	@for report in $(HANDOFF)/checks/sdc_*_*_*.txt; do \
	  printf '%-40s' $$(basename $$report .txt); grep -E '^(setup|hold|port) ' $$report | awk '{printf "  %s", $$0}'; echo; \
	done | tee $(HANDOFF)/checks/sdc_slack.txt

# ----------------------------------------------------------------------------
# Checks seen to fail
# ----------------------------------------------------------------------------
# Each case is added to the tile's hand-off SDC, which must then fail for
# the reason that the case names.
HANDOFF_BAD := $(HANDOFF)/bad
HANDOFF_BAD_CASES := wrong_port:cache_rdat environment:is.no.constraint hold_margin:hold.slack.differs

handoff-test-checks:
	@test -f $(call handoff_sdc_file,gsr_lane,func,SS) || { echo "handoff: run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@$(foreach case,$(HANDOFF_BAD_CASES),\
	  cat $(call handoff_sdc_file,gsr_lane,func,SS) tests/cases/handoff/$(firstword $(subst :, ,$(case))).sdc \
	    > $(HANDOFF_BAD)/$(firstword $(subst :, ,$(case))).sdc && \
	  if $(call handoff_check,gsr_lane,func,SS,$(HANDOFF_BAD)/$(firstword $(subst :, ,$(case))).sdc,\
	       $(HANDOFF_BAD)/$(firstword $(subst :, ,$(case))).txt); then \
	    echo "$(firstword $(subst :, ,$(case))): the check passed a bad input"; exit 1; \
	  elif grep -q -E $(word 2,$(subst :, ,$(case))) $(HANDOFF_BAD)/$(firstword $(subst :, ,$(case))).txt; then \
	    echo "$(firstword $(subst :, ,$(case))): failed as it should"; \
	  else echo "$(firstword $(subst :, ,$(case))): failed for another reason"; exit 1; fi && ) true
