# ============================================================================
# stages.mk -- stage rules shared by every hardened block
# ============================================================================
# A design D provides flow/D/design.mk with its settings (D.NAME) and the
# stage scripts flow/D/<stage>.tcl. Its results go to $(BUILD_ROOT)/D/.
#
# Every stage keeps a stamp beside its result with the hashes of its inputs
# and settings. Make decides by dates which recipes to look at; the recipe
# then reruns the stage only if a hash differs, and otherwise touches the
# result, so that a change of date alone never costs a run.

BUILD_ROOT  ?= build
STAGE_PY    := python3 flow/common/stage.py
DESIGN_PY   := python3 flow/common/design.py
FLOW_COMMON := flow/common
# Inputs of every stage besides its own script and settings
COMMON_TCL  := $(FLOW_COMMON)/util.tcl $(FLOW_COMMON)/scan.tcl $(wildcard $(HOOKS_DIR)/options.tcl)
FLOW_MAKEFILES := tools/tools.mk $(FLOW_COMMON)/asap7.mk

# ----------------------------------------------------------------------------
# Settings of each stage
# ----------------------------------------------------------------------------
SYNTH_SETTINGS     := TOP SYNTH_EFFORT SYNTH_KEEP SYNTH_AIM
FLOORPLAN_SETTINGS := TOP CORE_UTILIZATION CORE_ASPECT_RATIO CORE_WIDTH_STEP CORE_HEIGHT_STEP CORE_WIDTH CORE_HEIGHT \
                      CORE_MARGIN_X CORE_MARGIN_Y REPAIR_GROWTH TAP_DISTANCE \
                      IO_PLACER_H IO_PLACER_V PIN_CORNER_AVOIDANCE PIN_MIN_DISTANCE PDN_STRAP_PITCH
SCAN_SETTINGS      := TOP SCAN_ENABLE_PORT SCAN_IN_PORTS SCAN_OUT_PORTS SCAN_CLOCK \
                      SCAN_STRIP_WIDTH SCAN_NO_END
PDN_SETTINGS       := TOP PDN_RAIL_WIDTH PDN_STRAP_LAYER PDN_STRAP_WIDTH PDN_STRAP_SPACING PDN_STRAP_PITCH
GPL_SETTINGS       := TOP PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN
REPAIR_SETTINGS    := TOP PORT_BUFFER CASE_PORTS MAX_WIRE_LENGTH SLEW_MARGIN CAP_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER
DPL_SETTINGS       := TOP DPL_MAX_DISPLACEMENT MIN_ROUTING_LAYER MAX_ROUTING_LAYER
CTS_SETTINGS       := TOP MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER CTS_WIRE_LAYER \
                      CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MAX_SLEW CTS_CLUSTER_SIZE \
                      CTS_CLUSTER_DIAMETER SLEW_MARGIN CAP_MARGIN SETUP_MARGIN HOLD_MARGIN \
                      DPL_MAX_DISPLACEMENT SCAN_ENABLE_PORT HOLD_REPAIR_STAGES HOLD_REPAIR_PAD \
                      SCAN_RESTITCH SCAN_OUT_PORTS SCAN_LOCKUP_CELL SCAN_RESTITCH_BAND SCAN_LOCKUP_SPAN \
                      SCAN_RESTITCH_ORDER SCAN_RESTITCH_RISE SCAN_LOCKUP_SKEW SCAN_LOCKUP_DERATE
GRT_SETTINGS       := TOP MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_LAYER CTS_WIRE_LAYER GRT_ADJUSTMENT \
                      SLEW_MARGIN CAP_MARGIN SETUP_MARGIN HOLD_MARGIN DPL_MAX_DISPLACEMENT SCAN_ENABLE_PORT \
                      HOLD_REPAIR_STAGES HOLD_REPAIR_PAD
DRT_SETTINGS       := TOP MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS DRT_END_ITER SCAN_ENABLE_PORT \
                      HOLD_REPAIR_STAGES HOLD_REPAIR_PAD HOLD_MARGIN SLEW_MARGIN CAP_MARGIN DPL_MAX_DISPLACEMENT \
                      MIN_CLOCK_LAYER GRT_ADJUSTMENT
RECOVER_SETTINGS   := TOP RECOVER_SLACK SCAN_ENABLE_PORT
ECO_SETTINGS       := TOP MIN_ROUTING_LAYER MAX_ROUTING_LAYER FILL_CELLS SLEW_MARGIN CAP_MARGIN \
                      SETUP_MARGIN HOLD_MARGIN DPL_MAX_DISPLACEMENT DRT_END_ITER SCAN_ENABLE_PORT
FINAL_SETTINGS     := TOP FINAL_FROM FILL_CELLS SCAN_ENABLE_PORT

# $(call stage_env,DESIGN,NAMES): NAME='value' words ahead of a command
stage_env = $(foreach name,$(2),$(name)='$($(1).$(name))')
# $(call stage_set,DESIGN,NAMES): the same values for the stamp
stage_set = $(foreach name,$(2),--set '$(name)=$($(1).$(name))')

# Environment of every layout stage of design $*
layout_env = BUILD_DIR=$(BUILD_ROOT)/$* REPORTS_DIR=$(BUILD_ROOT)/$*/reports FLOW_COMMON=$(FLOW_COMMON) \
  FLOW_SDC=$($*.FUNC_SDC) TOP=$($*.TOP)

# A design's settings file is a prerequisite only so that an edit of it
# brings make to the recipes; the stamps hold each stage's own settings.
stage_files = $(filter-out flow/%/design.mk,$^)

# $(call stage,LABEL,SETTINGS,COMMAND): the recipe of one stage of design $*
define stage
@mkdir -p $(@D)/logs $(@D)/reports
@if [ -f $@ ] && $(STAGE_PY) check $@.stamp $(call stage_set,$*,$(2)) $(stage_files); then \
    echo "$* $(1): inputs unchanged, $@ kept"; \
    touch $@; \
else \
    echo "$* $(1): running"; \
    rm -f $@.stamp; \
    { $(3); } || { echo "$* $(1): failed"; exit 1; }; \
    $(STAGE_PY) write $@.stamp $(call stage_set,$*,$(2)) $(stage_files); \
fi
endef

.SECONDEXPANSION:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
design_files = $(shell $(DESIGN_PY) $($(1).DESIGN_JSON) files 2>/dev/null)

$(BUILD_ROOT)/%/1_synth.v: $$($$*.DESIGN_JSON) $$(call design_files,$$*) $$($$*.FUNC_SDC) \
                   tools/synth.tcl $$(FLOW_MAKEFILES) flow/%/design.mk
	$(call stage,synthesis,$(SYNTH_SETTINGS),\
	  $(DESIGN_PY) $($*.DESIGN_JSON) files > $(@D)/synth_files.f && \
	  $(DESIGN_PY) $($*.DESIGN_JSON) inc > $(@D)/synth_inc.f && \
	  $(DESIGN_PY) $($*.DESIGN_JSON) defines > $(@D)/synth_defines.f && \
	  rm -rf $(@D)/synth && \
	  SYN_TOP=$($*.TOP) SYN_OUT=$(@D)/synth SYN_REPORTS=$(@D)/reports \
	  SYN_FILES=$(@D)/synth_files.f SYN_INC=$(@D)/synth_inc.f SYN_DEFINES=$(@D)/synth_defines.f \
	  SYN_SDC=$($*.FUNC_SDC) SYN_LIBS='$(KIT_LIBS_SS)' SYN_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS)' \
	  SYN_SET_RC=$(KIT_SET_RC) SYN_DONT_USE='$(KIT_DONT_USE)' SYN_CLOCK_GATE=$(KIT_CLOCK_GATE) \
	  SYN_TIE_HIGH='$(KIT_TIE_HIGH)' SYN_TIE_LOW='$(KIT_TIE_LOW)' \
	  SYN_EFFORT=$($*.SYNTH_EFFORT) SYN_KEEP='$($*.SYNTH_KEEP)' SYN_AIM=$($*.SYNTH_AIM) \
	  $(call run_synth,$(@D)/logs/1_synth.log) && \
	  cp $(@D)/synth/$($*.TOP).v $@)

# ----------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ----------------------------------------------------------------------------
$(BUILD_ROOT)/%/2_floorplan.odb: $(BUILD_ROOT)/%/1_synth.v flow/%/2_floorplan.tcl $$(wildcard $(HOOKS_DIR)/2_floorplan.tcl) $$($$*.FUNC_SDC) $$(COMMON_TCL) \
                         $$(FLOW_MAKEFILES) flow/%/design.mk
	$(call stage,floorplan,$(FLOORPLAN_SETTINGS),\
	  $(layout_env) $(call stage_env,$*,$(FLOORPLAN_SETTINGS)) \
	  $(call run_pnr,flow/$*/2_floorplan.tcl,$(@D)/logs/2_floorplan.log))

$(BUILD_ROOT)/%/3_scan.odb: $(BUILD_ROOT)/%/2_floorplan.odb flow/%/3_scan.tcl $$(wildcard $(HOOKS_DIR)/3_scan.tcl) $$($$*.FUNC_SDC) $$(COMMON_TCL) \
                    $$(FLOW_MAKEFILES) flow/%/design.mk
	$(call stage,scan flops,$(SCAN_SETTINGS),\
	  $(layout_env) $(call stage_env,$*,$(SCAN_SETTINGS)) \
	  $(call run_pnr,flow/$*/3_scan.tcl,$(@D)/logs/3_scan.log))

$(BUILD_ROOT)/%/4_pdn.odb: $(BUILD_ROOT)/%/3_scan.odb flow/%/4_pdn.tcl $$(wildcard $(HOOKS_DIR)/4_pdn.tcl) $$($$*.FUNC_SDC) $$(COMMON_TCL) \
                   $$(FLOW_MAKEFILES) flow/%/design.mk
	$(call stage,power grid,$(PDN_SETTINGS),\
	  $(layout_env) $(call stage_env,$*,$(PDN_SETTINGS)) \
	  $(call run_pnr,flow/$*/4_pdn.tcl,$(@D)/logs/4_pdn.log))

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(BUILD_ROOT)/%/5_1_gpl.odb: $(BUILD_ROOT)/%/4_pdn.odb flow/%/5_1_gpl.tcl $$(wildcard $(HOOKS_DIR)/5_1_gpl.tcl) $$($$*.FUNC_SDC) $$(COMMON_TCL) \
                     $$(FLOW_MAKEFILES) flow/%/design.mk
	$(call stage,global placement,$(GPL_SETTINGS),\
	  $(layout_env) $(call stage_env,$*,$(GPL_SETTINGS)) \
	  $(call run_pnr,flow/$*/5_1_gpl.tcl,$(@D)/logs/5_1_gpl.log))

$(BUILD_ROOT)/%/5_2_stitch.odb: $(BUILD_ROOT)/%/5_1_gpl.odb flow/%/5_2_stitch.tcl $$(wildcard $(HOOKS_DIR)/5_2_stitch.tcl) $$($$*.FUNC_SDC) $$(COMMON_TCL) \
                        $$(FLOW_MAKEFILES) flow/%/design.mk
	$(call stage,scan stitching,$(SCAN_SETTINGS),\
	  $(layout_env) $(call stage_env,$*,$(SCAN_SETTINGS)) \
	  $(call run_pnr,flow/$*/5_2_stitch.tcl,$(@D)/logs/5_2_stitch.log))

$(BUILD_ROOT)/%/6_repair.odb: $(BUILD_ROOT)/%/5_2_stitch.odb flow/%/6_repair.tcl $$(wildcard $(HOOKS_DIR)/6_repair.tcl) $$($$*.FUNC_SDC) $$(COMMON_TCL) \
                      $$(FLOW_MAKEFILES) flow/%/design.mk
	$(call stage,placement repair,$(REPAIR_SETTINGS),\
	  $(layout_env) $(call stage_env,$*,$(REPAIR_SETTINGS)) \
	  $(call run_pnr,flow/$*/6_repair.tcl,$(@D)/logs/6_repair.log))

$(BUILD_ROOT)/%/7_place.odb: $(BUILD_ROOT)/%/6_repair.odb flow/%/7_place.tcl $$(wildcard $(HOOKS_DIR)/7_place.tcl) $$($$*.FUNC_SDC) $$(COMMON_TCL) \
                     $$(FLOW_MAKEFILES) flow/%/design.mk
	$(call stage,detailed placement,$(DPL_SETTINGS),\
	  $(layout_env) $(call stage_env,$*,$(DPL_SETTINGS)) \
	  $(call run_pnr,flow/$*/7_place.tcl,$(@D)/logs/7_place.log))

# The picture is drawn by OpenROAD from the DEF, since it reads no database
# of the layout tool.
$(BUILD_ROOT)/%/7_place.png: $(BUILD_ROOT)/%/7_place.odb $(FLOW_COMMON)/picture.tcl
	$(call stage,picture,TOP,\
	  QT_QPA_PLATFORM=offscreen KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEFS='$(KIT_CELL_LEFS)' \
	  PICTURE_DEF=$(BUILD_ROOT)/$*/7_place.def PICTURE_PNG=$@ \
	  openroad -exit -no_splash $(FLOW_COMMON)/picture.tcl 2>&1 | tee $(@D)/logs/7_picture.log)

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
# From here on every stage times the SS and FF corners together.
$(BUILD_ROOT)/%/8_cts.odb: $(BUILD_ROOT)/%/7_place.odb flow/%/8_cts.tcl $(FLOW_COMMON)/restitch.tcl \
                   $$(wildcard $(HOOKS_DIR)/8_cts*.tcl) $$($$*.FUNC_SDC) $$(COMMON_TCL) \
                   $$(FLOW_MAKEFILES) flow/%/design.mk
	$(call stage,clock tree,$(CTS_SETTINGS),\
	  $(layout_env) $(call stage_env,$*,$(CTS_SETTINGS)) \
	  $(call run_pnr,flow/$*/8_cts.tcl,$(@D)/logs/8_cts.log))

$(BUILD_ROOT)/%/9_grt.odb: $(BUILD_ROOT)/%/8_cts.odb flow/%/9_grt.tcl $$(wildcard $(HOOKS_DIR)/9_grt*.tcl) $$($$*.FUNC_SDC) $$(COMMON_TCL) \
                   $$(FLOW_MAKEFILES) flow/%/design.mk
	$(call stage,global route,$(GRT_SETTINGS),\
	  $(layout_env) $(call stage_env,$*,$(GRT_SETTINGS)) \
	  $(call run_pnr,flow/$*/9_grt.tcl,$(@D)/logs/9_grt.log))

# The routed stage also leaves its extracted parasitics (10_drt.spef) for
# the threshold recovery, which must not extract the database it saves.
$(BUILD_ROOT)/%/10_drt.odb: $(BUILD_ROOT)/%/9_grt.odb flow/%/10_drt.tcl $$(wildcard $(HOOKS_DIR)/10_drt*.tcl) $$($$*.FUNC_SDC) \
                    $$(COMMON_TCL) $$(FLOW_MAKEFILES) flow/%/design.mk
	$(call stage,detailed route,$(DRT_SETTINGS),\
	  $(layout_env) $(call stage_env,$*,$(DRT_SETTINGS)) \
	  $(call run_pnr,flow/$*/10_drt.tcl,$(@D)/logs/10_drt.log))

$(BUILD_ROOT)/%/11_recover.odb: $(BUILD_ROOT)/%/10_drt.odb flow/%/11_recover.tcl $$(wildcard $(HOOKS_DIR)/11_recover*.tcl) \
                        $$($$*.FUNC_SDC) $$(COMMON_TCL) $$(FLOW_MAKEFILES) flow/%/design.mk
	$(call stage,threshold recovery,$(RECOVER_SETTINGS),\
	  $(layout_env) $(call stage_env,$*,$(RECOVER_SETTINGS)) \
	  $(call run_pnr,flow/$*/11_recover.tcl,$(@D)/logs/11_recover.log))

$(BUILD_ROOT)/%/12_eco.odb: $(BUILD_ROOT)/%/11_recover.odb flow/%/12_eco.tcl $$(wildcard $(HOOKS_DIR)/12_eco*.tcl) \
                    $$($$*.FUNC_SDC) $$(COMMON_TCL) $$(FLOW_MAKEFILES) flow/%/design.mk
	$(call stage,ECO,$(ECO_SETTINGS),\
	  $(layout_env) $(call stage_env,$*,$(ECO_SETTINGS)) \
	  $(call run_pnr,flow/$*/12_eco.tcl,$(@D)/logs/12_eco.log))

# ----------------------------------------------------------------------------
# Final database, layout and views
# ----------------------------------------------------------------------------
# final.{odb,def,v,spef} come from the stage that FINAL_FROM names.
$(BUILD_ROOT)/%/final.odb: $(BUILD_ROOT)/%/$$($$*.FINAL_FROM).odb flow/%/final.tcl $$(wildcard $(HOOKS_DIR)/final.tcl) \
                   $$($$*.FUNC_SDC) $$(COMMON_TCL) $$(FLOW_MAKEFILES) flow/%/design.mk
	$(call stage,final database,$(FINAL_SETTINGS),\
	  $(layout_env) $(call stage_env,$*,$(FINAL_SETTINGS)) \
	  $(call run_pnr,flow/$*/final.tcl,$(@D)/logs/final.log))

$(BUILD_ROOT)/%/final.gds: $(BUILD_ROOT)/%/final.odb $(FLOW_COMMON)/stream.py $$(FLOW_MAKEFILES) flow/%/design.mk
	$(call stage,stream out,TOP,\
	  python3 $(FLOW_COMMON)/stream.py --def $(BUILD_ROOT)/$*/final.def --lyt $(KIT_LYT) \
	    --lef $(KIT_TECH_LEF) $(addprefix --lef ,$(KIT_CELL_LEFS)) $(addprefix --gds ,$(KIT_CELL_GDS)) \
	    --top $($*.TOP) --out $@ 2>&1 | tee $(@D)/logs/final_gds.log)

$(BUILD_ROOT)/%/final.png: $(BUILD_ROOT)/%/final.odb $(FLOW_COMMON)/picture.tcl
	$(call stage,picture,TOP,\
	  QT_QPA_PLATFORM=offscreen KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEFS='$(KIT_CELL_LEFS)' \
	  PICTURE_DEF=$(BUILD_ROOT)/$*/final.def PICTURE_PNG=$@ \
	  openroad -exit -no_splash $(FLOW_COMMON)/picture.tcl 2>&1 | tee $(@D)/logs/final_picture.log)

# Hand-off views: the abstract, then one Liberty view a corner, each in a
# session of its own with one corner loaded and no driving cell on the
# inputs. The file names hold the design's name, so each design gets its
# own static pattern rules.
VIEW_SETTINGS := TOP

# $(call view_rule,DESIGN,FILE,LABEL,ENVIRONMENT)
define view_rule
$(BUILD_ROOT)/$(1)/views/$(2): $(BUILD_ROOT)/%/views/$(2): $(BUILD_ROOT)/$(1)/final.odb flow/$(1)/views.tcl \
    $($(1).FUNC_SDC) $(COMMON_TCL) $(FLOW_MAKEFILES) flow/$(1)/design.mk
	$$(call stage,$(3),$$(VIEW_SETTINGS),\
	  $$(layout_env) $(4) VIEW_OUT=$$@ \
	  $$(call run_pnr,flow/$$*/views.tcl,$$(BUILD_ROOT)/$$*/logs/views_$(basename $(2)).log))
endef

# $(call view_rules,DESIGN): views/DESIGN.lef and DESIGN_ss.lib, _tt.lib, _ff.lib
view_rules = \
  $(eval $(call view_rule,$(1),$(1).lef,abstract,VIEW=lef)) \
  $(eval $(call view_rule,$(1),$(1)_ss.lib,SS timing view,VIEW=ss VIEW_LIBS='$$(KIT_LIBS_SS)' SDC_NO_DRIVING_CELL=1)) \
  $(eval $(call view_rule,$(1),$(1)_tt.lib,TT timing view,VIEW=tt VIEW_LIBS='$$(KIT_LIBS_TT)' SDC_NO_DRIVING_CELL=1)) \
  $(eval $(call view_rule,$(1),$(1)_ff.lib,FF timing view,VIEW=ff VIEW_LIBS='$$(KIT_LIBS_FF)' SDC_NO_DRIVING_CELL=1))
