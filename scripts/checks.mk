# ============================================================================
# checks.mk -- the project's own sign-off checks, one target each
# ============================================================================
# The checks read the finished views. CHECKS_STAGE=place points them at the
# placed views instead, with parasitics estimated from the placement for the
# clock networks, none for flat timing, and ideal clocks there.

include tools/checks.mk

CHECKS_DIR    := $(BUILD_ROOT)/checks
CHECKS_STAGE  ?= final
CHECKS_LEVELS := gsr_lane silene_gsr
CHECKS_CORNERS := SS FF
CHECKS_MODES  := func shift

# Cache read latency limit in core cycles
CHECKS_CACHE_LIMIT ?= 4

# ----------------------------------------------------------------------------
# Inputs by stage
# ----------------------------------------------------------------------------
# $(call checks_netlist,LEVEL), $(call checks_def,LEVEL), $(call checks_spef,LEVEL,CORNER),
# $(call checks_tile_lib,CORNER)
# Extracted parasitics of a level at a corner, by default those of its last
# sign-off run
CHECKS_SPEF_PATTERN ?= $(BUILD_ROOT)/signoff/%LEVEL%/parasitics/%CORNER%.spef

ifeq ($(CHECKS_STAGE),final)
checks_netlist  = $(BUILD_ROOT)/$(1)/final.v
checks_def      = $(BUILD_ROOT)/$(1)/final.def
checks_spef     = $(subst %LEVEL%,$(1),$(subst %CORNER%,$(2),$(CHECKS_SPEF_PATTERN)))
checks_tile_lib = $(BUILD_ROOT)/gsr_lane/views/gsr_lane_$(call checks_lower,$(1)).lib
CHECKS_TILE_LEF := $(BUILD_ROOT)/gsr_lane/views/gsr_lane.lef
CHECKS_PROPAGATED := 1
else ifeq ($(CHECKS_STAGE),place)
checks_netlist  = $(BUILD_ROOT)/$(1)/7_place.v
checks_def      = $(BUILD_ROOT)/$(1)/7_place.def
checks_spef     = none
checks_tile_lib = $(BUILD_ROOT)/silene_gsr/0_tile_$(call checks_lower,$(1)).lib
CHECKS_TILE_LEF := $(BUILD_ROOT)/silene_gsr/0_tile.lef
CHECKS_PROPAGATED := 0
else
$(error CHECKS_STAGE must be final or place)
endif

checks_lower = $(subst S,s,$(subst F,f,$(subst T,t,$(1))))
checks_libs  = $(KIT_LIBS_$(1)) $(KIT_SRAM_LIB)

# ----------------------------------------------------------------------------
# Settings of each level
# ----------------------------------------------------------------------------
# Chains as FIRST[-LAST]:CLOCK, the clocks that shift, and the ports held
# through the shift
CHECKS_CHAINS.gsr_lane   := 0-1:clk
CHECKS_CLOCKS.gsr_lane   := clk
CHECKS_HOLD.gsr_lane     := scan_en=1 test_mode=1 rst=0
CHECKS_BLOCKS.gsr_lane   :=
CHECKS_CHAINS.silene_gsr := 0-7:clk 8:cfg_clk
CHECKS_CLOCKS.silene_gsr := clk cfg_clk
CHECKS_HOLD.silene_gsr   := scan_en=1 test_mode=1 rst_n=1 cfg_rst_n=1
CHECKS_BLOCKS.silene_gsr  = gsr_lane=$(call checks_netlist,gsr_lane)

# Macro views of the clock network check, by corner
checks_clock_lefs.gsr_lane   = $(KIT_TECH_LEF) $(KIT_CELL_LEFS)
checks_clock_libs.gsr_lane   = $(KIT_LIBS_$(1))
checks_clock_lefs.silene_gsr = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_SRAM_LEF) $(CHECKS_TILE_LEF)
checks_clock_libs.silene_gsr = $(call checks_libs,$(1)) $(call checks_tile_lib,$(1))
CHECKS_REFERENCE_MACRO := gsr_lane

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# $(call checks_scan,NETLIST,TOP,CHAINS,CLOCKS,HOLD,BLOCKS,FOLDER)
checks_scan = python3 scripts/scan_shift.py --netlist $(strip $(1)) --top $(strip $(2)) \
  $(addprefix --liberty ,$(KIT_LIBS_TT) $(KIT_SRAM_LIB)) $(addprefix --chain ,$(strip $(3))) \
  $(addprefix --clock ,$(strip $(4))) $(addprefix --set ,$(strip $(5))) $(addprefix --block ,$(strip $(6))) \
  --simulator '$(CHECKS_SIMULATOR)' --work $(strip $(7))/scan --report $(strip $(7))/scan_shift.txt

.PHONY: checks-scan $(addprefix checks-scan-,$(CHECKS_LEVELS))
checks-scan: $(addprefix checks-scan-,$(CHECKS_LEVELS))

$(addprefix checks-scan-,$(CHECKS_LEVELS)): checks-scan-%:
	@echo "checks: scan shift of $*"
	@$(call checks_scan,$(call checks_netlist,$*),$*,$(CHECKS_CHAINS.$*),$(CHECKS_CLOCKS.$*),\
	  $(CHECKS_HOLD.$*),$(CHECKS_BLOCKS.$*),$(CHECKS_DIR)/$*)

# ----------------------------------------------------------------------------
# Vt mix and TT leakage
# ----------------------------------------------------------------------------
# $(call checks_vt,DEF,REPORT[,MORE OPTIONS])
checks_vt = python3 scripts/vt_mix.py --def $(strip $(1)) $(addprefix --liberty ,$(KIT_LIBS_TT) $(KIT_SRAM_LIB)) \
  --report $(strip $(2)) $(strip $(3))

# Routed layout ahead of the recovery stage, whose mix is reported only
CHECKS_VT_BEFORE.gsr_lane   := $(BUILD_ROOT)/gsr_lane/10_drt.def
CHECKS_VT_BEFORE.silene_gsr := $(BUILD_ROOT)/silene_gsr/9_2_route.def

# Last sign-off run of a level, whose power check gives the leakage that the
# report after recovery quotes beside its own
checks_vt_signoff = --signoff-report $(BUILD_ROOT)/signoff/$(1)/report.json

.PHONY: checks-vt checks-vt-gsr_lane checks-vt-silene_gsr
checks-vt: checks-vt-gsr_lane checks-vt-silene_gsr

checks-vt-gsr_lane:
	@echo "checks: Vt mix of gsr_lane"
	@$(call checks_vt,$(CHECKS_VT_BEFORE.gsr_lane),$(CHECKS_DIR)/gsr_lane/vt_mix_before.txt,\
	  --report-only --label 'before recovery') > /dev/null
	@$(call checks_vt,$(call checks_def,gsr_lane),$(CHECKS_DIR)/gsr_lane/vt_mix.txt,\
	  --label 'after recovery' $(call checks_vt_signoff,gsr_lane))

# The top counts each tile with the leakage of the lane's own report.
checks-vt-silene_gsr: checks-vt-gsr_lane
	@echo "checks: Vt mix of silene_gsr"
	@$(call checks_vt,$(CHECKS_VT_BEFORE.silene_gsr),$(CHECKS_DIR)/silene_gsr/vt_mix_before.txt,\
	  --report-only --label 'before recovery' --block-report gsr_lane=$(CHECKS_DIR)/gsr_lane/vt_mix_before.json) > /dev/null
	@$(call checks_vt,$(call checks_def,silene_gsr),$(CHECKS_DIR)/silene_gsr/vt_mix.txt,\
	  --label 'after recovery' --block-report gsr_lane=$(CHECKS_DIR)/gsr_lane/vt_mix.json \
	  $(call checks_vt_signoff,silene_gsr))

# ----------------------------------------------------------------------------
# Clock networks
# ----------------------------------------------------------------------------
# $(call checks_timed,SETTINGS,SCRIPT,REPORT): the timer's log goes beside the
# report, which is printed, or the log's end where the run left no report.
checks_timed = mkdir -p $(dir $(strip $(3))) && rm -f $(strip $(3)) && status=0 && \
  { $(1) $(CHECKS_TIMER) $(2) > $(basename $(strip $(3))).log 2>&1 || status=$$?; } && \
  { cat $(strip $(3)) 2>/dev/null || tail -5 $(basename $(strip $(3))).log; } && exit $$status

# The slew of every clock network pin is read at each corner against the
# limit that the level's SDC sets with set_max_transition -clock_path.
# Insertion delay and skew across both levels are read flat at the corners
# of setup and hold, from the extracted layouts only.
CHECKS_CLOCK_CORNERS := SS TT FF
CHECKS_CLOCK_FLAT_CORNERS := $(if $(filter final,$(CHECKS_STAGE)),SS FF)

# $(call checks_clock,LEVEL,CORNER,MODE,DEF,SPEF,SDC,REPORT)
checks_clock = $(call checks_timed,CLOCK_REPORT=$(strip $(7)) CLOCK_MODE=$(strip $(3)) \
  CLOCK_CORNER=$(strip $(2)) CLOCK_LEFS='$(checks_clock_lefs.$(strip $(1)))' \
  CLOCK_LIBS='$(call checks_clock_libs.$(strip $(1)),$(strip $(2)))' \
  CLOCK_DEF=$(strip $(4)) CLOCK_SPEF=$(strip $(5)) CLOCK_SET_RC=$(KIT_SET_RC) CLOCK_SDC=$(strip $(6)) \
  CLOCK_REFERENCE_MACRO=$(CHECKS_REFERENCE_MACRO),scripts/clock_tree.tcl,$(7))

# $(call checks_clock_flat,CORNER,MODE,TOP NETLIST,LANE NETLIST,TOP SPEF,LANE SPEF,SDC,REPORT)
checks_clock_flat = $(call checks_timed,CLOCK_REPORT=$(strip $(8)) CLOCK_MODE=$(strip $(2)) \
  CLOCK_CORNER=$(strip $(1)) CLOCK_LIBS='$(call checks_libs,$(strip $(1)))' \
  CLOCK_TOP=silene_gsr CLOCK_BLOCK=gsr_lane CLOCK_TOP_NETLIST=$(strip $(3)) CLOCK_BLOCK_NETLIST=$(strip $(4)) \
  CLOCK_SPEF=$(strip $(5)) CLOCK_BLOCK_SPEF=$(strip $(6)) CLOCK_SDC=$(strip $(7)),scripts/clock_tree.tcl,$(8))

CHECKS_CLOCK_TARGETS := $(foreach level,$(CHECKS_LEVELS),$(foreach corner,$(CHECKS_CLOCK_CORNERS),\
  $(foreach mode,$(CHECKS_MODES),checks-clock-$(level)-$(corner)-$(mode))))
CHECKS_CLOCK_FLAT_TARGETS := $(foreach corner,$(CHECKS_CLOCK_FLAT_CORNERS),\
  $(foreach mode,$(CHECKS_MODES),checks-clock-flat-$(corner)-$(mode)))

.PHONY: checks-clock $(CHECKS_CLOCK_TARGETS) $(CHECKS_CLOCK_FLAT_TARGETS)
checks-clock: $(CHECKS_CLOCK_TARGETS) $(CHECKS_CLOCK_FLAT_TARGETS)

# $(call checks_part,N): word N of the stem, split at its dashes
checks_part = $(word $(1),$(subst -, ,$*))

$(CHECKS_CLOCK_TARGETS): checks-clock-%:
	@echo "checks: clock networks of $(call checks_part,1), $(call checks_part,3) mode at $(call checks_part,2)"
	@$(call checks_clock,$(call checks_part,1),$(call checks_part,2),$(call checks_part,3),\
	  $(call checks_def,$(call checks_part,1)),$(call checks_spef,$(call checks_part,1),$(call checks_part,2)),\
	  constraints/$(call checks_part,1).$(call checks_part,3).sdc,\
	  $(CHECKS_DIR)/$(call checks_part,1)/clock_$(call checks_part,3)_$(call checks_part,2).txt)

$(CHECKS_CLOCK_FLAT_TARGETS): checks-clock-flat-%:
	@echo "checks: clock insertion delay and skew of both levels, flat, $(call checks_part,2) mode at $(call checks_part,1)"
	@$(call checks_clock_flat,$(call checks_part,1),$(call checks_part,2),\
	  $(call checks_netlist,silene_gsr),$(call checks_netlist,gsr_lane),\
	  $(call checks_spef,silene_gsr,$(call checks_part,1)),$(call checks_spef,gsr_lane,$(call checks_part,1)),\
	  constraints/silene_gsr.$(call checks_part,2).sdc,\
	  $(CHECKS_DIR)/silene_gsr/clock_flat_$(call checks_part,2)_$(call checks_part,1).txt)

# ----------------------------------------------------------------------------
# Cache read latency
# ----------------------------------------------------------------------------
# $(call checks_cache,TOP NETLIST,LANE NETLIST,REPORT[,TOP MODULE,LANE MODULE])
checks_cache = python3 scripts/cache_latency.py --netlist $(strip $(1)) --top $(if $(4),$(strip $(4)),silene_gsr) \
  $(addprefix --liberty ,$(call checks_libs,SS)) --block $(if $(5),$(strip $(5)),gsr_lane)=$(strip $(2)) \
  --limit $(CHECKS_CACHE_LIMIT) --report $(strip $(3))

.PHONY: checks-cache
checks-cache:
	@echo "checks: cache read latency of silene_gsr"
	@$(call checks_cache,$(call checks_netlist,silene_gsr),$(call checks_netlist,gsr_lane),\
	  $(CHECKS_DIR)/silene_gsr/cache_latency.txt)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# $(call checks_flat,CORNER,MODE,TOP NETLIST,LANE NETLIST,SDC,REPORT)
checks_flat = $(call checks_timed,FLAT_REPORT=$(strip $(6)) FLAT_TOP=silene_gsr FLAT_BLOCK=gsr_lane \
  FLAT_MODE=$(strip $(2)) FLAT_CORNER=$(strip $(1)) FLAT_LIBS='$(call checks_libs,$(strip $(1)))' \
  FLAT_TOP_NETLIST=$(strip $(3)) FLAT_BLOCK_NETLIST=$(strip $(4)) FLAT_SDC=$(strip $(5)) \
  FLAT_TOP_SPEF=$(call checks_spef,silene_gsr,$(strip $(1))) \
  FLAT_BLOCK_SPEF=$(call checks_spef,gsr_lane,$(strip $(1))) FLAT_PROPAGATED=$(CHECKS_PROPAGATED),\
  scripts/flat_timing.tcl,$(6))

CHECKS_FLAT_TARGETS := $(foreach corner,$(CHECKS_CORNERS),$(foreach mode,$(CHECKS_MODES),checks-flat-$(corner)-$(mode)))

.PHONY: checks-flat $(CHECKS_FLAT_TARGETS)
checks-flat: $(CHECKS_FLAT_TARGETS)

$(CHECKS_FLAT_TARGETS): checks-flat-%:
	@echo "checks: flat timing of silene_gsr, $(call checks_part,2) mode at $(call checks_part,1)"
	@$(call checks_flat,$(call checks_part,1),$(call checks_part,2),\
	  $(call checks_netlist,silene_gsr),$(call checks_netlist,gsr_lane),\
	  constraints/silene_gsr.$(call checks_part,2).sdc,$(CHECKS_DIR)/silene_gsr/flat_$(call checks_part,2)_$(call checks_part,1).txt)

# ----------------------------------------------------------------------------
# Floorplan of the routed levels
# ----------------------------------------------------------------------------
# Tile array and channels, SRAM places and orientation, pin sides and order,
# chains and routing layers, read from the routed DEF. The tile's outline,
# pins, layers and chains, lockup latches included, are read from its own
# routed DEF; its utilization target is defined on the placed netlist, and
# the routed figure is reported against the same bounds.
.PHONY: checks-floorplan
checks-floorplan:
	@echo "checks: floorplan of the routed silene_gsr"
	@mkdir -p $(CHECKS_DIR)/silene_gsr $(CHECKS_DIR)/gsr_lane
	@$(call check_top_floorplan,$(call checks_def,silene_gsr),$(CHECKS_DIR)/silene_gsr/floorplan.txt) > /dev/null
	@tail -1 $(CHECKS_DIR)/silene_gsr/floorplan.txt
	@echo "checks: floorplan and chains of the routed gsr_lane"
	@$(call check_floorplan,gsr_lane,$(call checks_def,gsr_lane),$(CHECKS_DIR)/gsr_lane/floorplan.txt) > /dev/null
	@tail -1 $(CHECKS_DIR)/gsr_lane/floorplan.txt

# ----------------------------------------------------------------------------
# Hold repair cells
# ----------------------------------------------------------------------------
# Cells that hold repair inserted, by class, with the specification's limit
# for each level.
CHECKS_HOLD_LIMIT.gsr_lane   := 600
CHECKS_HOLD_LIMIT.silene_gsr := 8500
CHECKS_HOLD_VIEWS.gsr_lane   :=
CHECKS_HOLD_VIEWS.silene_gsr  = --liberty $(KIT_SRAM_LIB) --liberty $(call checks_tile_lib,FF) \
  --block gsr_lane --macro fakeram_256x128

.PHONY: checks-hold $(addprefix checks-hold-,$(CHECKS_LEVELS))
checks-hold: $(addprefix checks-hold-,$(CHECKS_LEVELS))

$(addprefix checks-hold-,$(CHECKS_LEVELS)): checks-hold-%:
	@echo "checks: hold repair cells of $*"
	@mkdir -p $(CHECKS_DIR)/$*
	@python3 scripts/hold_cells.py --netlist $(call checks_netlist,$*) --top $* \
	  $(addprefix --liberty ,$(KIT_LIBS_FF)) $(CHECKS_HOLD_VIEWS.$*) --limit $(CHECKS_HOLD_LIMIT.$*) \
	  --report $(CHECKS_DIR)/$*/hold_cells.txt --endpoints $(CHECKS_DIR)/$*/hold_endpoints.tsv \
	  > $(CHECKS_DIR)/$*/hold_cells.log 2>&1 || { tail -1 $(CHECKS_DIR)/$*/hold_cells.log; exit 1; }
	@tail -1 $(CHECKS_DIR)/$*/hold_cells.log

# ----------------------------------------------------------------------------
# Power by unit and cell class
# ----------------------------------------------------------------------------
# A report, not a check: it reads the power and activity of the level's last
# sign-off run and fails only where an input is missing or unreadable. The
# top counts each tile at its own run's power and each SRAM with the fixed
# power that the limits add, as sign-off does.
POWER_VIEWS.gsr_lane   :=
POWER_VIEWS.silene_gsr  = --liberty $(KIT_SRAM_LIB) --liberty $(call checks_tile_lib,FF) --other-clock cfg_clk \
  --block gsr_lane=$(BUILD_ROOT)/signoff/gsr_lane/report.json --limits signoff/silene_gsr.limits.toml

.PHONY: power-breakdown $(addprefix power-breakdown-,$(CHECKS_LEVELS))
power-breakdown: $(addprefix power-breakdown-,$(CHECKS_LEVELS))

$(addprefix power-breakdown-,$(CHECKS_LEVELS)): power-breakdown-%:
	@mkdir -p $(CHECKS_DIR)/$*
	@python3 scripts/power_breakdown.py --top $* --netlist $(call checks_netlist,$*) \
	  --instances $(BUILD_ROOT)/signoff/$*/power/instances.tsv --activity $(BUILD_ROOT)/signoff/$*/activity/activity.tcl \
	  $(addprefix --liberty ,$(KIT_LIBS_FF)) $(POWER_VIEWS.$*) --report $(CHECKS_DIR)/$*/power_breakdown.txt

# ----------------------------------------------------------------------------
# Four-state simulation
# ----------------------------------------------------------------------------
# The RTL from unknown register and memory contents through both resets, with
# every control output known from then on. It reads no layout.
.PHONY: checks-four-state
checks-four-state:
	@echo "checks: four-state simulation of silene_gsr through reset"
	@scripts/sim_four_state.sh --work $(CHECKS_DIR)/silene_gsr/four_state

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------
.PHONY: checks
checks: checks-scan checks-vt checks-clock checks-cache checks-flat checks-floorplan checks-hold checks-four-state

include tests/checks/checks_test.mk
