# ============================================================================
# views.mk -- top Liberty views against the routed top
# ============================================================================
# Included by the Makefile after flow/common/asap7.mk.

VIEWS_CHECK_DIR ?= $(BUILD_ROOT)/views_check
VIEWS_CORNERS   := SS FF
VIEWS_THREADS   ?= 4

# Largest difference between a model arc and the routed top, in ps. Both
# are read at points of the model's tables, so no interpolation enters.
# What is left is the two timers' delay calculation on the same parasitics,
# which stays within 3.3 ps on the routed top, and the model's rounding to
# 0.01 ps.
VIEWS_BOUND_PS ?= 5

# The routed top is timed in OpenROAD rather than in the tool that wrote
# the model, so that the two readings come from different timers.
VIEWS_FLAT_TIMER  ?= openroad -exit -no_splash -threads $(VIEWS_THREADS)
VIEWS_MODEL_TIMER ?= sta -no_splash -exit

# The SDC's on-chip variation, which a parent puts on the model's delay arcs
VIEWS_DERATES ?= 0.95 1.05

views_lower = $(subst S,s,$(subst F,f,$(1)))
views_lib   = $(BUILD_ROOT)/silene_gsr/views/silene_gsr_$(call views_lower,$(1)).lib

# $(call views_model,LIB,CORNER,FOLDER): the model's arcs, and the pin
# capacitance of each output
views_model = mkdir -p $(3) && VIEW_SIDE=model VIEW_CORNER=$(2) VIEW_TOP=silene_gsr VIEW_LIB=$(1) \
  VIEW_PERIOD=1111 VIEW_CLOCKS='clk cfg_clk' VIEW_DERATES='$(VIEWS_DERATES)' \
  VIEW_LOADS=$(3)/loads.tsv VIEW_PORTS_OUT=$(3)/model_ports.tsv \
  $(VIEWS_MODEL_TIMER) scripts/view_ports.tcl > $(3)/model.log 2>&1 || { tail -5 $(3)/model.log; exit 1; }

# $(call views_flat,CORNER,FOLDER): the routed top's port timing at the
# model's table points
views_flat = VIEW_SIDE=flat VIEW_CORNER=$(1) VIEW_TOP=silene_gsr VIEW_CLOCKS='clk cfg_clk' \
  VIEW_TECH_LEF=$(KIT_TECH_LEF) VIEW_LEFS='$(KIT_CELL_LEFS) $(KIT_SRAM_LEF) $(BUILD_ROOT)/gsr_lane/views/gsr_lane.lef' \
  VIEW_LIBS='$(KIT_LIBS_$(1)) $(KIT_SRAM_LIB) $(BUILD_ROOT)/gsr_lane/views/gsr_lane_$(call views_lower,$(1)).lib' \
  VIEW_NETLIST=$(BUILD_ROOT)/silene_gsr/final.v VIEW_SPEF=$(BUILD_ROOT)/silene_gsr/final.spef \
  VIEW_SDC=constraints/silene_gsr.func.sdc VIEW_LOADS=$(2)/loads.tsv VIEW_PORTS_OUT=$(2)/flat_ports.tsv \
  $(VIEWS_FLAT_TIMER) scripts/view_ports.tcl > $(2)/flat.log 2>&1 || { tail -5 $(2)/flat.log; exit 1; }

# $(call views_compare,FOLDER)
views_compare = tclsh scripts/compare_views.tcl $(1)/model_ports.tsv $(1)/flat_ports.tsv $(VIEWS_BOUND_PS) $(1)/compare.txt

# ----------------------------------------------------------------------------
# Comparison at each corner
# ----------------------------------------------------------------------------
.PHONY: views-compare $(addprefix views-compare-,$(VIEWS_CORNERS))
views-compare: $(addprefix views-compare-,$(VIEWS_CORNERS))

$(addprefix views-compare-,$(VIEWS_CORNERS)): views-compare-%:
	@echo "views: silene_gsr_$(call views_lower,$*).lib against the routed top at $*"
	@$(call views_model,$(call views_lib,$*),$*,$(VIEWS_CHECK_DIR)/$*)
	@$(call views_flat,$*,$(VIEWS_CHECK_DIR)/$*)
	@$(call views_compare,$(VIEWS_CHECK_DIR)/$*)

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# A copy of the SS view with the setup arc of m_color_tready 20 ps looser
# at its first table point must fail against the routed top's SS table.
VIEWS_TEST_DIR := $(VIEWS_CHECK_DIR)/test

.PHONY: views-compare-test
views-compare-test: views-compare-SS
	@echo "views: an edited SS view must fail"
	@mkdir -p $(VIEWS_TEST_DIR)
	@awk '/pin\("m_color_tready"\)/ { port = 1 } port && /setup_rising/ { arc = 1 } \
	  arc && /values\("/ && !done { match($$0, /-?[0-9.]+/); \
	  $$0 = substr($$0, 1, RSTART - 1) (substr($$0, RSTART, RLENGTH) - 20) substr($$0, RSTART + RLENGTH); done = 1 } \
	  { print } END { if (!done) exit 1 }' $(call views_lib,SS) > $(VIEWS_TEST_DIR)/silene_gsr_ss.lib
	@$(call views_model,$(VIEWS_TEST_DIR)/silene_gsr_ss.lib,SS,$(VIEWS_TEST_DIR))
	@cp $(VIEWS_CHECK_DIR)/SS/flat_ports.tsv $(VIEWS_TEST_DIR)/flat_ports.tsv
	@if $(call views_compare,$(VIEWS_TEST_DIR)) > $(VIEWS_TEST_DIR)/compare.log; then \
	  echo "views: the edited view passed"; exit 1; fi
	@grep -q 'FAULT m_color_tready setup rise against clk' $(VIEWS_TEST_DIR)/compare.txt || \
	  { echo "views: the edited view failed for another reason"; tail -3 $(VIEWS_TEST_DIR)/compare.txt; exit 1; }
	@grep 'FAULT\|VIEWS' $(VIEWS_TEST_DIR)/compare.txt
