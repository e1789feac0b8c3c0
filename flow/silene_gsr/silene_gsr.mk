# ============================================================================
# silene_gsr.mk -- top level flow from RTL to GDS, settings by stage
# ============================================================================
# Targets, each restarting from the first stage whose inputs changed:
#
#   silene_gsr-tile        tile views, the lane flow's or stand-ins   build/silene_gsr/tile/
#   silene_gsr-synth       synthesis, tiles and SRAMs as macros   1_synth.v
#   silene_gsr-floorplan   floorplan and power grid          3_pdn.odb
#   silene_gsr-gpl         scan flops, global placement, stitching   5_2_stitch.odb
#   silene_gsr-place       repair and detailed placement     7_place.{odb,def,v,png}
#   silene_gsr-cts         clock trunk, H-tree and trees, repair   8_2_repair.odb
#   silene_gsr-route       global and detailed routing, fill  9_2_route.odb
#   silene_gsr-final       threshold recovery, final views   final.{odb,def,v,gds}, final.png
#   silene_gsr-signoff     the whole sign-off run on final.{def,gds}
#   silene_gsr-quick       sign-off's slack and electrical checks alone
#   silene_gsr-check       floorplan, pin and scan check of the placed top
#   silene_gsr-check-flow  constraints, supplies and macros of the placed top
#   silene_gsr-test-checks feeds both checks bad inputs and expects failures
#   silene_gsr-early       sign-off's early checks on the placed DEF
#   silene_gsr-sources     prints the bump feed points for power.sources
#   clean-silene_gsr       removes build/silene_gsr
#
# The top never runs the lane flow. It reads the lane's views, or for the
# stand-ins its placed database, wherever they stand, and restarts only when
# their content changes.

TOP_BUILD := $(BUILD_ROOT)/silene_gsr
TOP_FLOW  := flow/silene_gsr

silene_gsr.TOP         := silene_gsr
silene_gsr.DESIGN_JSON := design.json
silene_gsr.FUNC_SDC    := constraints/silene_gsr.func.sdc
silene_gsr.SHIFT_SDC   := constraints/silene_gsr.shift.sdc
silene_gsr.SIGNOFF     := signoff/silene_gsr.toml

# ----------------------------------------------------------------------------
# Macro views
# ----------------------------------------------------------------------------
# The SRAM has one view for every corner. The tile's are the lane flow's
# once they exist. Until then stage 0 writes stand-ins from the lane's
# placed database, and every report names the kind in use.
SRAM_LEF := $(KIT_DIR)/lef/fakeram_256x128.lef
SRAM_LIB := $(KIT_LIB_DIR)/fakeram_256x128.lib
TILE_DIR := $(TOP_BUILD)/tile
LANE_VIEWS := $(BUILD_ROOT)/gsr_lane/views
LANE_GDS   := $(BUILD_ROOT)/gsr_lane/final.gds

ifneq ($(wildcard $(LANE_VIEWS)/gsr_lane.lef),)
silene_gsr.TILE_VIEWS := lane
else
silene_gsr.TILE_VIEWS := stand-in
endif

TILE_LEF    := $(TILE_DIR)/gsr_lane.lef
TILE_LIB    := $(TILE_DIR)/gsr_lane_ss.lib
TILE_LIB_FF := $(TILE_DIR)/gsr_lane_ff.lib

silene_gsr.TILE_DB  := $(BUILD_ROOT)/gsr_lane/7_place.odb
silene_gsr.TILE_SDC := constraints/gsr_lane.func.sdc

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
silene_gsr.SYNTH_EFFORT := medium
silene_gsr.SYNTH_KEEP   := none
silene_gsr.SYNTH_AIM    := 0.96

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core margin and top margin: five rows. Channels between tiles are held to
# 12 um; the gap beside each SRAM column holds its data registers. The band
# along the south edge holds the stream logic, sequencer and tree roots.
silene_gsr.FP_CORE_MARGIN  := 1.35
silene_gsr.FP_TOP_MARGIN   := 1.35
silene_gsr.FP_CHANNEL      := 12.0
silene_gsr.FP_SRAM_GAP     := 12.0
silene_gsr.FP_BAND         := 40.0
silene_gsr.FP_HALO         := 1.0
silene_gsr.FP_TAP_DISTANCE := 25
silene_gsr.FP_PIN_ORDER    := $(TOP_FLOW)/pin_order.txt
silene_gsr.FP_SOUTH_LAYER  := M5
silene_gsr.FP_WEST_LAYER   := M4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The M8 and M9 mesh follows the bump array: bumps of each net every 50 um,
# VSS offset by 25 um from VDD. With a pitch of 6.25 um, VDD straps half a
# pitch off the bump grid and VSS straps on it, two VDD straps lie under
# every VDD pad and three VSS straps under every VSS pad. Pitches of 10 and
# 7.143 um dropped 1.88 and 1.52 % from the bumps, over the 1.5 % allowed.
silene_gsr.PDN_M5_PITCH      := 10.8
silene_gsr.PDN_MESH_PITCH    := 6.25
silene_gsr.PDN_MESH_WIDTH    := 2.0
silene_gsr.PDN_SRAM_M5_PITCH := 4.32
silene_gsr.PDN_STACK_ROWS    := 7
silene_gsr.BUMP_PITCH        := 50.0
silene_gsr.BUMP_VSS_OFFSET   := 25.0
silene_gsr.BUMP_SIZE         := 16.0
silene_gsr.BUMPS             := signoff/silene_gsr.bumps.toml

# ----------------------------------------------------------------------------
# Placement, scan and repair
# ----------------------------------------------------------------------------
silene_gsr.FLOW_ROUTING_LAYERS := M2-M7
silene_gsr.GPL_DENSITY         := 0.6
silene_gsr.GPL_PAD             := 1
silene_gsr.SCAN_BIN            := 20
silene_gsr.SCAN_OUT_BUFFER     := BUFx2_ASAP7_75t_R
silene_gsr.REPAIR_PORT_BUFFER  := $(KIT_PORT_BUFFER)
silene_gsr.REPAIR_SLEW_MARGIN  := 10
silene_gsr.REPAIR_CAP_MARGIN   := 10
# Longest unbuffered wire in um; 0 leaves wire length to the slew limits,
# because a bound of 200 um slowed the reset tree by 200 ps.
silene_gsr.REPAIR_MAX_WIRE_LENGTH := 0
silene_gsr.REPAIR_SETUP_MARGIN := 0
silene_gsr.REPAIR_COPY_REGISTERS := any

# Ports without a port budget in functional mode: bounded by set_max_delay
silene_gsr.ASYNC_PORTS := rst_n cfg_rst_n scan_in* scan_out*

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Trunk, H-tree and SRAM branch buffers are placed by hand, with a repeater
# every 75 um of leg at most, which holds a leg's far end at 45 ps or less at
# SS on M4 to M7 (specification, clocks). The SRAM clock pins lead the
# registers by 60 ps, for hold into their inputs at FF. The port registers'
# tree aims 25 ps behind the registers' mean at SS, so that it falls about
# as far ahead of it at FF. Balance counts as met within 15 ps. The repair
# behind the tree aims 15 ps under the SDC's clock slew limit, and gives a
# driver the largest buffer from 25 ps under it, since the placement
# estimate read about 8 ps under extraction. The tree builder aims at 40 ps
# at register pins for the same reason.
silene_gsr.CTS_TRUNK_BUFFER    := BUFx16f_ASAP7_75t_R
silene_gsr.CTS_LEAF_BUFFER     := BUFx12f_ASAP7_75t_R
silene_gsr.CTS_DELAY_BUFFER    := BUFx2_ASAP7_75t_R
silene_gsr.CTS_LEG_STEP        := 75
silene_gsr.CTS_PORT_LAG        := 25
silene_gsr.CTS_SLEW_MARGIN     := 15
silene_gsr.CTS_SIZE_MARGIN     := 25
silene_gsr.CTS_SPLIT_BUFFER    := BUFx24_ASAP7_75t_R
silene_gsr.CTS_GATE_SPAN       := 150
silene_gsr.CTS_CLOCK_LAYERS    := M4-M7
silene_gsr.CTS_LEAF_OFFSET     := 3.0
silene_gsr.CTS_SRAM_PIN_OFFSET := 3.0
silene_gsr.CTS_SRAM_LEAD       := 60
silene_gsr.CTS_BALANCE_LIMIT   := 15
# The registers outside the stream slices that these stream inputs reach
# through logic alone take their clock from a leaf of the port branch.
silene_gsr.CTS_PORT_FED_INPUTS := s_gauss_* s_dloss_* m_color_tready m_grad_tready
# The top's registers aim this many ps ahead of the tile view's insertion,
# which is that of the tile's latest register; 0 aims at it. At 10 the
# balance stopped on the same 49 delay cells as at 0, since a round moves a
# branch by a whole delay cell, and the layout came out the same.
silene_gsr.CTS_TILE_LEAD       := 0
# Before the tree, the tiles' clock pins may take the negative of the view's
# insertion as ideal latency (1), or none (0). At 1 the repair before the
# tree added 9,436 rebuffer cells against 7,544, as the paths into the
# tiles lost the insertion that had hidden them, and the top's cell area
# rose from 9,210 to 9,257 um2.
silene_gsr.FLOW_TILE_IDEAL_LATENCY := 0
# A clock gate whose registers come more than CTS_GATE_LATE ps after the
# mean of the top's registers at SS takes its clock one stage earlier; none
# leaves the gates where the tree builder put them. The step runs on the
# built tree (tree) or behind the clock slew repair (slew), and takes a net
# ahead only within CTS_GATE_HOIST_SPAN um of its driver (none: anywhere).
# On the built tree at 15 ps, 101 gates moved, the hold cells fell from
# 6,756 to 6,205 and the top's cell area from 9,210 to 9,131 um2; behind
# the slew repair within 100 um, 184 gates moved and the area stayed at
# 9,203 um2.
silene_gsr.CTS_GATE_LATE        := 15
silene_gsr.CTS_GATE_HOIST_STAGE := tree
silene_gsr.CTS_GATE_HOIST_SPAN  := none
# The tree of the top's registers takes the kit's larger clock buffers.
silene_gsr.CTS_TREE_ARGS       := -max_slew 40 -buf_list {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
# Bound on the skew of the tree of the top's registers, the stream slices
# aside, in ps. The tree is then built without regard to the data paths; 0
# leaves the tree builder free to spend skew on them. Release 1.1 leaves it
# free, and its registers spread over 134 ps at SS in the flow's timing;
# left free on the release 1.2 flow, they spread over 262 ps.
silene_gsr.CTS_TREE_MAX_SKEW   := 30

# ----------------------------------------------------------------------------
# Scan restitch behind the tree
# ----------------------------------------------------------------------------
# Chains are stitched by place before the tree and so cross clock gates at
# most hops, where the derate on the unshared tree paths asked for one or
# two hold cells a hop. Behind the tree each chain takes its flops leaf by
# leaf. Release 1.2 took the leaves in bands of 30 um with a lockup latch at
# every change of leaf (1,326 latches). A hop over 150 um gets no latch,
# because its wire covers the skew and a latch would leave it half a period
# in the at-speed timing. The latches need an [[allow]] entry in the
# sign-off configuration.
silene_gsr.SCAN_RESTITCH       := 1
silene_gsr.SCAN_LOCKUP_CELL    := DLLx1_ASAP7_75t_R
silene_gsr.SCAN_LOCKUP_SPAN    := 150
silene_gsr.SCAN_RESTITCH_BAND  := 30
# In the tree order, as in the tile, each chain takes its leaves depth first
# down the built tree, and a latch goes only where a chain leaves a tile or a
# hop's skew at FF, with the derate on both unshared clock paths, exceeds
# SCAN_LOCKUP_SKEW ps.
silene_gsr.SCAN_RESTITCH_ORDER := tree
silene_gsr.SCAN_RESTITCH_RISE  := 1
silene_gsr.SCAN_LOCKUP_SKEW    := 6
silene_gsr.SCAN_LOCKUP_DERATE  := 0.05

# Repair behind the tree, margins in ps; hold buffers in percent of cells.
# The kit's delay cells are freed for hold repair: 8,900 cells against
# 16,100 plain buffers on the first tree.
silene_gsr.HOLD_CELLS          := HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# Stages that repair hold: cts (behind the tree), grt (global route) and
# route (the extracted wires). With HOLD_REPAIR_PAD 1 the repair also pads
# the ends that meet its margin narrowly and aims past it at the ends that
# miss; with 0 it brings the ends that miss up to the margin alone. Release
# 1.1 repaired in all three stages, with padding, and put 10,416 cells on
# 2,736 ends in its routed round alone.
silene_gsr.HOLD_REPAIR_STAGES  := route
silene_gsr.HOLD_REPAIR_PAD     := 0
silene_gsr.CTS_SETUP_MARGIN    := 0
silene_gsr.CTS_HOLD_MARGIN     := 10
silene_gsr.CTS_HOLD_BUFFERS    := 40

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Share of each layer's tracks held back from global routing
silene_gsr.GRT_ADJUSTMENT      := M2:0.5 M3:0.3 M4:0.2 M5:0.2 M6:0.1 M7:0.1
silene_gsr.GRT_SETUP_MARGIN    := 0
silene_gsr.GRT_HOLD_MARGIN     := 5
# The routed round keeps 12 ps of hold in hand, as the tile does, and reads
# the clock network late by ROUTE_CLOCK_LATE_DERATE in its hold repair.
# Sign-off's extraction reads the deep tree of the top's registers about 5%
# later than the flow's (the capturing clock gate of a tile sum into the
# reduction tree 27 ps later at FF), while a scan hop within one clock leaf
# shares all but its last wire. A uniform margin of 22 ps covered the gap
# and put a hold cell on 2,389 such hops; the derate is paid only on the
# capture clock's unshared path, since the common path's share returns as
# clock reconvergence pessimism removal.
silene_gsr.ROUTE_HOLD_MARGIN   := 12
# It also keeps 40 ps of setup. Read flat, the stream ports' budgets count
# from a tile register, whose clock path shares less of the tree with the
# stream slices, and the outputs read 24 ps worse than in the top alone.
# The margin lets the round resize the hold cells that the earlier rounds
# left on the stream paths beyond their need.
silene_gsr.ROUTE_SETUP_MARGIN  := 40
# Setup slack that the routed hold repair leaves on a path it delays, in ps.
# At 0 it put a delay cell on a net shared with the sequencer's cache
# lookup and left that path 3.5 ps of setup.
silene_gsr.ROUTE_HOLD_SETUP_KEEP := 30
# Clock pins whose extracted slew lies within this many ps of the SDC's
# limit get a buffer half way from their driver in the routed repair round.
silene_gsr.ROUTE_CLOCK_SLEW_MARGIN := 5
# Early derate of the tiles' arcs in the routed hold repair alone; 0 keeps
# the SDC's 0.95. At 0.95 sign-off read one sum into the reduction tree at
# +2.5 ps at FF; at 0.90 the worst end read +5.9 ps.
silene_gsr.ROUTE_TILE_EARLY_DERATE := 0.90
# Late derate of the clock network in the routed hold repair alone, over
# the SDC's 1.05; 0 keeps the SDC's. Read at FF on an extraction made as
# sign-off makes it, at 1.10 with the 12 ps margin hold came to +16.0 ps,
# with 4,742 cells on register data pins against 4,149 at the uniform 22 ps;
# at 1.075 with the tiles' arcs at the SDC's 0.95, the tiles' sums into the
# reduction tree came to +5.5 ps, and with them at 0.90 to +9.2 ps.
silene_gsr.ROUTE_CLOCK_LATE_DERATE := 1.075
silene_gsr.DRT_END_ITERATION   := 64
silene_gsr.FILL_CELLS          := $(KIT_FILL_CELLS)

# ----------------------------------------------------------------------------
# Threshold recovery
# ----------------------------------------------------------------------------
# Cells move to a slower flavour where both corners keep their slack. The
# bounds are shares of the top's own cells, in percent.
silene_gsr.VT_SLVT_MAX         := 28
silene_gsr.VT_RVT_MIN          := 35
silene_gsr.VT_SETUP_KEEP       := 10

TOP_FLOORPLAN_SETTINGS := FP_CORE_MARGIN FP_TOP_MARGIN FP_CHANNEL FP_SRAM_GAP FP_BAND FP_HALO \
                          FP_TAP_DISTANCE FP_PIN_ORDER FP_SOUTH_LAYER FP_WEST_LAYER
TOP_PDN_SETTINGS       := PDN_M5_PITCH PDN_MESH_PITCH PDN_MESH_WIDTH PDN_SRAM_M5_PITCH PDN_STACK_ROWS
TOP_GPL_SETTINGS       := FLOW_ROUTING_LAYERS GPL_DENSITY GPL_PAD FLOW_TILE_IDEAL_LATENCY
TOP_STITCH_SETTINGS    := SCAN_BIN SCAN_OUT_BUFFER FLOW_TILE_IDEAL_LATENCY
TOP_REPAIR_SETTINGS    := FLOW_ROUTING_LAYERS FLOW_TILE_IDEAL_LATENCY REPAIR_PORT_BUFFER REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN \
                          REPAIR_MAX_WIRE_LENGTH REPAIR_SETUP_MARGIN REPAIR_COPY_REGISTERS
TOP_TILE_SETTINGS      := TILE_DB TILE_SDC
TOP_CTS_SETTINGS       := FLOW_ROUTING_LAYERS CTS_TRUNK_BUFFER CTS_LEAF_BUFFER CTS_DELAY_BUFFER CTS_LEG_STEP \
                          CTS_PORT_LAG CTS_CLOCK_LAYERS CTS_LEAF_OFFSET CTS_SRAM_PIN_OFFSET \
                          CTS_SRAM_LEAD CTS_BALANCE_LIMIT CTS_TREE_ARGS CTS_SLEW_MARGIN CTS_SIZE_MARGIN \
                          CTS_SPLIT_BUFFER CTS_GATE_SPAN CTS_TREE_MAX_SKEW CTS_PORT_FED_INPUTS CTS_TILE_LEAD CTS_GATE_LATE \
                          CTS_GATE_HOIST_STAGE CTS_GATE_HOIST_SPAN
TOP_RESTITCH_SETTINGS  := SCAN_LOCKUP_CELL SCAN_LOCKUP_SPAN SCAN_RESTITCH_BAND SCAN_RESTITCH_ORDER SCAN_RESTITCH_RISE \
                          SCAN_LOCKUP_SKEW SCAN_LOCKUP_DERATE
TOP_CTS_REPAIR_SETTINGS := FLOW_ROUTING_LAYERS REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN REPAIR_MAX_WIRE_LENGTH \
                          CTS_SETUP_MARGIN CTS_HOLD_MARGIN CTS_HOLD_BUFFERS HOLD_CELLS CTS_CLOCK_LAYERS \
                          HOLD_REPAIR_STAGES HOLD_REPAIR_PAD
TOP_GRT_SETTINGS       := FLOW_ROUTING_LAYERS GRT_ADJUSTMENT GRT_SETUP_MARGIN GRT_HOLD_MARGIN CTS_HOLD_BUFFERS HOLD_CELLS CTS_CLOCK_LAYERS \
                          HOLD_REPAIR_STAGES HOLD_REPAIR_PAD
TOP_ROUTE_SETTINGS     := FLOW_ROUTING_LAYERS DRT_END_ITERATION FILL_CELLS HOLD_CELLS CTS_CLOCK_LAYERS \
                          ROUTE_HOLD_MARGIN ROUTE_SETUP_MARGIN CTS_HOLD_BUFFERS REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN \
                          HOLD_REPAIR_PAD ROUTE_HOLD_SETUP_KEEP ROUTE_TILE_EARLY_DERATE ROUTE_CLOCK_LATE_DERATE \
                          ROUTE_CLOCK_SLEW_MARGIN CTS_SPLIT_BUFFER
TOP_VT_SETTINGS        := VT_SLVT_MAX VT_RVT_MIN VT_SETUP_KEEP
TOP_FINAL_SETTINGS     := FLOW_ROUTING_LAYERS FILL_CELLS

# Each stage's settings are written to a file of their own, which changes,
# and so restarts the flow at that stage, only when one of them changes.
TOP_SETTINGS := $(TOP_BUILD)/settings
top_settings_text = $(foreach name,$(2),$(name)=$($(1).$(name)))

$(TOP_SETTINGS)/%.txt: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(call top_settings_text,silene_gsr,$(TOP_$*_SETTINGS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

TOP_SYNTH_SETTINGS    := $(SYNTH_SETTINGS)
TOP_SCAN_SETTINGS     := TOP
TOP_PLACE_SETTINGS    := FLOW_ROUTING_LAYERS REPAIR_MAX_WIRE_LENGTH FLOW_TILE_IDEAL_LATENCY

# Inputs of every layout stage of the top
TOP_LAYOUT_INPUTS := $(TOP_FLOW)/load.tcl $(TILE_LEF) $(TILE_LIB) $(silene_gsr.FUNC_SDC) $(FLOW_MAKEFILES)

top_env = FLOW_TECH_LEF=$(KIT_TECH_LEF) \
  FLOW_LEFS='$(KIT_CELL_LEFS) $(SRAM_LEF) $(TILE_LEF)' \
  FLOW_LIBS='$(KIT_LIBS_SS) $(SRAM_LIB) $(TILE_LIB)' \
  FLOW_SET_RC=$(KIT_SET_RC) FLOW_TRACKS=$(KIT_TRACKS) FLOW_SITE=$(KIT_SITE) \
  FLOW_TAP_CELL=$(KIT_TAP_CELL) FLOW_DONT_USE='$(KIT_DONT_USE)' \
  FLOW_SDC=$(silene_gsr.FUNC_SDC) FLOW_REPORTS=$(TOP_BUILD)/reports FLOW_THREADS=$(PNR_THREADS) \
  TILE_VIEWS=$(silene_gsr.TILE_VIEWS) TILE_LIB=$(TILE_LIB)

# Behind the tree: both corners, propagated clocks, scan left free
top_late_env = FLOW_LIBS_FF='$(KIT_LIBS_FF) $(SRAM_LIB) $(TILE_LIB_FF)' FLOW_CLOCK_TREE_BUILT=1 FLOW_SCAN_FREE=1 \
  FLOW_RCX=$(KIT_RCX) TILE_LIB_FF=$(TILE_LIB_FF)

# $(call top_stage,LABEL,SETTINGS,SCRIPT,IN,OUT): one layout stage of the top
top_stage = $(call stage,$(1),$(2),\
  $(top_env) $(call stage_env,$*,$(2)) FLOW_IN=$(4) FLOW_OUT=$(5) \
  $(call run_pnr,$(3),$(@D)/logs/$(notdir $(5)).log))

# $(call top_late_stage,LABEL,SETTINGS,SCRIPT,IN,OUT): a stage behind the tree
top_late_stage = $(call stage,$(1),$(2),\
  $(top_env) $(top_late_env) $(call stage_env,$*,$(2)) FLOW_IN=$(4) FLOW_OUT=$(5) \
  $(call run_pnr,$(3),$(@D)/logs/$(notdir $(5)).log))

# $(call top_vt_pass,PASS,IN): one of the two sessions of threshold recovery
top_vt_pass = $(top_env) $(top_late_env) $(call stage_env,$*,$(TOP_VT_SETTINGS)) VT_PASS=$(1) \
  FILL_CELLS='$($*.FILL_CELLS)' FLOW_IN=$(2) FLOW_OUT=$(@D)/10_vt \
  $(call run_pnr,$(TOP_FLOW)/10_vt.tcl,$(@D)/logs/10_vt_$(1).log)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: silene_gsr-tile silene_gsr-synth silene_gsr-floorplan silene_gsr-gpl silene_gsr-place \
        silene_gsr-cts silene_gsr-route silene_gsr-final silene_gsr-signoff silene_gsr-quick silene_gsr-sources \
        silene_gsr-check silene_gsr-check-flow silene_gsr-test-checks silene_gsr-early clean-silene_gsr

silene_gsr-tile: $(TILE_LIB) $(TILE_LIB_FF)
silene_gsr-synth: $(TOP_BUILD)/1_synth.v
silene_gsr-floorplan: $(TOP_BUILD)/3_pdn.odb
silene_gsr-gpl: $(TOP_BUILD)/5_2_stitch.odb
silene_gsr-place: $(TOP_BUILD)/7_place.odb $(TOP_BUILD)/7_place.png
silene_gsr-cts: $(TOP_BUILD)/8_2_repair.odb
silene_gsr-route: $(TOP_BUILD)/9_2_route.odb
silene_gsr-final: $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png

clean-silene_gsr:
	rm -rf $(TOP_BUILD)

# ----------------------------------------------------------------------------
# Tile views
# ----------------------------------------------------------------------------
# The lane's files are no prerequisites of this flow, so that make never
# rebuilds the lane from here. Their hashes go to a file that changes only
# with their content.
TILE_SOURCE := $(TILE_DIR)/source.txt
tile_source_files = $(if $(filter lane,$(silene_gsr.TILE_VIEWS)),\
  $(LANE_VIEWS)/gsr_lane.lef $(LANE_VIEWS)/gsr_lane_ss.lib $(LANE_VIEWS)/gsr_lane_ff.lib,$(silene_gsr.TILE_DB))

$(TILE_SOURCE): FORCE
	@mkdir -p $(@D)
	@for file in $(tile_source_files); do \
	  test -f $$file || { echo "silene_gsr tile views: $$file is missing, run the lane flow first"; exit 1; }; done
	@{ echo "views $(silene_gsr.TILE_VIEWS)"; sha256sum $(tile_source_files); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "silene_gsr tile views: $(silene_gsr.TILE_VIEWS) views, new content"; fi

$(TILE_LEF) $(TILE_LIB_FF): $(TILE_LIB)
	@test -f $@

# $(call tile_view,CORNER,KIT_LIBS)
tile_view = $(top_env) $(call stage_env,$*,$(TOP_TILE_SETTINGS)) KIT_CELL_LEFS='$(KIT_CELL_LEFS)' \
  TILE_KIT_LIBS='$(2)' TILE_CORNER=$(1) FLOW_OUT=$(@D)/gsr_lane \
  $(call run_pnr,$(TOP_FLOW)/0_tile.tcl,$(TOP_BUILD)/logs/0_tile_$(1).log)

ifeq ($(silene_gsr.TILE_VIEWS),lane)
$(TILE_LIB): $(TILE_SOURCE)
	@mkdir -p $(TOP_BUILD)/logs
	cp $(LANE_VIEWS)/gsr_lane.lef $(TILE_LEF)
	cp $(LANE_VIEWS)/gsr_lane_ff.lib $(TILE_LIB_FF)
	cp $(LANE_VIEWS)/gsr_lane_ss.lib $(TILE_LIB)
else
$(TOP_BUILD)/tile/gsr_lane_ss.lib: $(BUILD_ROOT)/%/tile/gsr_lane_ss.lib: $(TILE_SOURCE) $$($$*.TILE_SDC) $(TOP_FLOW)/0_tile.tcl \
                                   $(TOP_SETTINGS)/TILE.txt $(TOP_FLOW)/load.tcl $(FLOW_MAKEFILES)
	@mkdir -p $(TOP_BUILD)/logs
	$(call stage,tile stand-in views,$(TOP_TILE_SETTINGS),\
	  $(call tile_view,ff,$(KIT_LIBS_FF)) && $(call tile_view,tt,$(KIT_LIBS_TT)) && $(call tile_view,ss,$(KIT_LIBS_SS)))
endif

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The lane RTL stays out: its tiles and the SRAMs are cells of their Liberty
# views, read last because the first library sets the time unit.
top_files = $(filter-out rtl/lane/%,$(shell $(DESIGN_PY) $(silene_gsr.DESIGN_JSON) files 2>/dev/null))

$(TOP_BUILD)/1_synth.v: $(BUILD_ROOT)/%/1_synth.v: $$($$*.DESIGN_JSON) $$(top_files) $$($$*.FUNC_SDC) \
                        $(TILE_LIB) tools/synth.tcl $(FLOW_MAKEFILES) $(TOP_SETTINGS)/SYNTH.txt
	$(call stage,synthesis,$(TOP_SYNTH_SETTINGS),\
	  printf '%s\n' $(top_files) > $(@D)/synth_files.f && \
	  : > $(@D)/synth_inc.f && \
	  $(DESIGN_PY) $($*.DESIGN_JSON) defines > $(@D)/synth_defines.f && \
	  rm -rf $(@D)/synth && \
	  SYN_TOP=$($*.TOP) SYN_OUT=$(@D)/synth SYN_REPORTS=$(@D)/reports \
	  SYN_FILES=$(@D)/synth_files.f SYN_INC=$(@D)/synth_inc.f SYN_DEFINES=$(@D)/synth_defines.f \
	  SYN_SDC=$($*.FUNC_SDC) SYN_LIBS='$(KIT_LIBS_SS) $(SRAM_LIB) $(TILE_LIB)' \
	  SYN_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SRAM_LEF) $(TILE_LEF)' \
	  SYN_SET_RC=$(KIT_SET_RC) SYN_DONT_USE='$(KIT_DONT_USE)' SYN_CLOCK_GATE=$(KIT_CLOCK_GATE) \
	  SYN_TIE_HIGH='$(KIT_TIE_HIGH)' SYN_TIE_LOW='$(KIT_TIE_LOW)' \
	  SYN_EFFORT=$($*.SYNTH_EFFORT) SYN_KEEP='$($*.SYNTH_KEEP)' SYN_AIM=$($*.SYNTH_AIM) \
	  $(call run_synth,$(@D)/logs/1_synth.log) && \
	  cp $(@D)/synth/$($*.TOP).v $@)

# ----------------------------------------------------------------------------
# Floorplan and power grid
# ----------------------------------------------------------------------------
$(TOP_BUILD)/2_floorplan.odb: $(BUILD_ROOT)/%/2_floorplan.odb: $(BUILD_ROOT)/%/1_synth.v \
                              $(TOP_FLOW)/2_floorplan.tcl $$($$*.FP_PIN_ORDER) $(TOP_SETTINGS)/FLOORPLAN.txt $(TOP_LAYOUT_INPUTS)
	$(call top_stage,floorplan,$(TOP_FLOORPLAN_SETTINGS),$(TOP_FLOW)/2_floorplan.tcl,$<,$(@D)/2_floorplan)

$(TOP_BUILD)/3_pdn.odb: $(BUILD_ROOT)/%/3_pdn.odb: $(BUILD_ROOT)/%/2_floorplan.odb $(TOP_FLOW)/3_pdn.tcl $(TOP_SETTINGS)/PDN.txt \
                        $(TOP_LAYOUT_INPUTS)
	$(call top_stage,power grid,$(TOP_PDN_SETTINGS),$(TOP_FLOW)/3_pdn.tcl,$<,$(@D)/3_pdn)

# ----------------------------------------------------------------------------
# Scan flops and placement
# ----------------------------------------------------------------------------
$(TOP_BUILD)/4_scan.odb: $(BUILD_ROOT)/%/4_scan.odb: $(BUILD_ROOT)/%/3_pdn.odb $(TOP_FLOW)/4_scan.tcl $(TOP_SETTINGS)/SCAN.txt \
                         $(TOP_LAYOUT_INPUTS)
	$(call top_stage,scan flops,$(TOP_SCAN_SETTINGS),$(TOP_FLOW)/4_scan.tcl,$<,$(@D)/4_scan)

$(TOP_BUILD)/5_1_gpl.odb: $(BUILD_ROOT)/%/5_1_gpl.odb: $(BUILD_ROOT)/%/4_scan.odb $(TOP_FLOW)/5_1_gpl.tcl $(TOP_SETTINGS)/GPL.txt \
                          $(TOP_LAYOUT_INPUTS)
	$(call top_stage,global placement,$(TOP_GPL_SETTINGS),$(TOP_FLOW)/5_1_gpl.tcl,$<,$(@D)/5_1_gpl)

$(TOP_BUILD)/5_2_stitch.odb: $(BUILD_ROOT)/%/5_2_stitch.odb: $(BUILD_ROOT)/%/5_1_gpl.odb \
                             $(TOP_FLOW)/5_2_stitch.tcl $(TOP_SETTINGS)/STITCH.txt $(TOP_LAYOUT_INPUTS)
	$(call top_stage,scan stitching,$(TOP_STITCH_SETTINGS),$(TOP_FLOW)/5_2_stitch.tcl,$<,$(@D)/5_2_stitch)

$(TOP_BUILD)/6_repair.odb: $(BUILD_ROOT)/%/6_repair.odb: $(BUILD_ROOT)/%/5_2_stitch.odb \
                           $(TOP_FLOW)/6_repair.tcl $(TOP_SETTINGS)/REPAIR.txt $(TOP_LAYOUT_INPUTS)
	$(call top_stage,placement repair,$(TOP_REPAIR_SETTINGS),$(TOP_FLOW)/6_repair.tcl,$<,$(@D)/6_repair)

$(TOP_BUILD)/7_place.odb: $(BUILD_ROOT)/%/7_place.odb: $(BUILD_ROOT)/%/6_repair.odb $(TOP_FLOW)/7_place.tcl $(TOP_SETTINGS)/PLACE.txt \
                          $(TOP_LAYOUT_INPUTS)
	$(call top_stage,detailed placement,$(TOP_PLACE_SETTINGS),$(TOP_FLOW)/7_place.tcl,$<,$(@D)/7_place)

# The picture is drawn by OpenROAD from the DEF, since it reads no database
# of the layout tool.
$(TOP_BUILD)/7_place.png: $(BUILD_ROOT)/%/7_place.png: $(BUILD_ROOT)/%/7_place.odb $(TOP_FLOW)/picture.tcl
	$(call stage,picture,TOP,\
	  QT_QPA_PLATFORM=offscreen FLOW_TECH_LEF=$(KIT_TECH_LEF) \
	  FLOW_LEFS='$(KIT_CELL_LEFS) $(SRAM_LEF) $(TILE_LEF)' \
	  PICTURE_DEF=$(@D)/7_place.def PICTURE_PNG=$@ PICTURE_WIDTH=1600 \
	  openroad -exit -no_splash $(TOP_FLOW)/picture.tcl 2>&1 | tee $(@D)/logs/7_picture.log)

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
$(TOP_BUILD)/8_1_cts.odb: $(BUILD_ROOT)/%/8_1_cts.odb: $(BUILD_ROOT)/%/7_place.odb $(TOP_FLOW)/8_1_cts.tcl $(TOP_FLOW)/clocks.tcl \
                          $(TOP_SETTINGS)/CTS.txt $(TOP_LAYOUT_INPUTS)
	$(call top_stage,clock tree,$(TOP_CTS_SETTINGS),$(TOP_FLOW)/8_1_cts.tcl,$<,$(@D)/8_1_cts)

$(TOP_BUILD)/8_1b_restitch.odb: $(BUILD_ROOT)/%/8_1b_restitch.odb: $(BUILD_ROOT)/%/8_1_cts.odb $(TOP_FLOW)/8_1b_restitch.tcl $(FLOW_COMMON)/restitch.tcl \
                               $(TOP_SETTINGS)/RESTITCH.txt $(TOP_LAYOUT_INPUTS)
	$(call top_stage,scan restitch,$(TOP_RESTITCH_SETTINGS),$(TOP_FLOW)/8_1b_restitch.tcl,$<,$(@D)/8_1b_restitch)

ifeq ($(silene_gsr.SCAN_RESTITCH),1)
TOP_TREE_STAGE := 8_1b_restitch
else
TOP_TREE_STAGE := 8_1_cts
endif

$(TOP_BUILD)/8_2_repair.odb: $(BUILD_ROOT)/%/8_2_repair.odb: $(BUILD_ROOT)/%/$(TOP_TREE_STAGE).odb $(TOP_FLOW)/8_2_repair.tcl \
                             $(TOP_FLOW)/clocks.tcl $(TOP_SETTINGS)/CTS_REPAIR.txt $(TILE_LIB_FF) $(TOP_LAYOUT_INPUTS)
	$(call top_late_stage,repair behind the tree,$(TOP_CTS_REPAIR_SETTINGS),$(TOP_FLOW)/8_2_repair.tcl,$<,$(@D)/8_2_repair)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
$(TOP_BUILD)/9_1_grt.odb: $(BUILD_ROOT)/%/9_1_grt.odb: $(BUILD_ROOT)/%/8_2_repair.odb $(TOP_FLOW)/9_1_grt.tcl \
                          $(TOP_FLOW)/clocks.tcl $(TOP_SETTINGS)/GRT.txt $(TILE_LIB_FF) $(TOP_LAYOUT_INPUTS)
	$(call top_late_stage,global route,$(TOP_GRT_SETTINGS),$(TOP_FLOW)/9_1_grt.tcl,$<,$(@D)/9_1_grt)

$(TOP_BUILD)/9_2_route.odb: $(BUILD_ROOT)/%/9_2_route.odb: $(BUILD_ROOT)/%/9_1_grt.odb $(TOP_FLOW)/9_2_route.tcl \
                            $(TOP_SETTINGS)/ROUTE.txt $(TILE_LIB_FF) $(TOP_LAYOUT_INPUTS)
	$(call top_late_stage,detailed route,$(TOP_ROUTE_SETTINGS),$(TOP_FLOW)/9_2_route.tcl,$<,$(@D)/9_2_route)

# ----------------------------------------------------------------------------
# Threshold recovery and final views
# ----------------------------------------------------------------------------
$(TOP_BUILD)/10_vt.odb: $(BUILD_ROOT)/%/10_vt.odb: $(BUILD_ROOT)/%/9_2_route.odb $(TOP_FLOW)/10_vt.tcl $(TOP_FLOW)/vt_mix.tcl \
                        $(TOP_SETTINGS)/VT.txt $(TILE_LIB_FF) $(TOP_LAYOUT_INPUTS)
	$(call stage,threshold recovery,$(TOP_VT_SETTINGS),\
	  $(call top_vt_pass,choose,$<) && $(call top_vt_pass,apply,$<))

$(TOP_BUILD)/final.odb: $(BUILD_ROOT)/%/final.odb: $(BUILD_ROOT)/%/10_vt.odb $(TOP_FLOW)/11_final.tcl $(TOP_FLOW)/clocks.tcl \
                        $(TOP_FLOW)/vt_mix.tcl $(TOP_SETTINGS)/FINAL.txt $(TILE_LIB_FF) $(TOP_LAYOUT_INPUTS)
	$(call top_late_stage,final views,$(TOP_FINAL_SETTINGS),$(TOP_FLOW)/11_final.tcl,$<,$(@D)/final)

# The layout is streamed by KLayout from the final DEF, with the cells'
# GDS, the tile's own and the SRAM as an empty cell of the kit.
$(TOP_BUILD)/final.gds: $(BUILD_ROOT)/%/final.gds: $(BUILD_ROOT)/%/final.odb $(TOP_FLOW)/stream.py $(TILE_SOURCE)
	$(call stage,GDS merge,TOP,\
	  test "$(silene_gsr.TILE_VIEWS)" = lane || { echo "silene_gsr GDS merge: the stand-in tile views have no GDS"; exit 1; } && \
	  test -f $(LANE_GDS) || { echo "silene_gsr GDS merge: $(LANE_GDS) is missing"; exit 1; } && \
	  $(PYTHON_EXE) $(TOP_FLOW)/stream.py --def $(@D)/final.def --tech-lef $(KIT_TECH_LEF) \
	    $(addprefix --lef ,$(KIT_CELL_LEFS) $(SRAM_LEF) $(TILE_LEF)) \
	    $(addprefix --gds ,$(wildcard $(KIT_DIR)/gds/asap7sc7p5t_28_*_220121a.gds) $(LANE_GDS)) \
	    --layer-map $(KIT_DIR)/KLayout/asap7.lyt --empty fakeram_256x128 --out $@ \
	    2>&1 | tee $(@D)/logs/final_gds.log)

$(TOP_BUILD)/final.png: $(BUILD_ROOT)/%/final.png: $(BUILD_ROOT)/%/final.odb $(TOP_FLOW)/picture.tcl
	$(call stage,picture,TOP,\
	  QT_QPA_PLATFORM=offscreen FLOW_TECH_LEF=$(KIT_TECH_LEF) \
	  FLOW_LEFS='$(KIT_CELL_LEFS) $(SRAM_LEF) $(TILE_LEF)' \
	  PICTURE_DEF=$(@D)/final.def PICTURE_PNG=$@ PICTURE_WIDTH=800 \
	  openroad -exit -no_splash $(TOP_FLOW)/picture.tcl 2>&1 | tee $(@D)/logs/final_picture.log)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The abstract, then one Liberty view a corner, each in a session of its own
# that reads the SRAM and the tile at that corner. The flow copies only the
# tile's SS and FF views, so the TT view is read where the tile's views are
# written. It is no prerequisite, because the top never runs the lane
# flow's rules. It is written in the same run as the SS view, whose copy
# final.odb depends on.
.PHONY: silene_gsr-views

TOP_VIEWS   := $(TOP_BUILD)/views
TILE_LIB_TT := $(if $(filter lane,$(silene_gsr.TILE_VIEWS)),$(LANE_VIEWS),$(TILE_DIR))/gsr_lane_tt.lib
TOP_VIEW_INPUTS := $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.spef $(TOP_FLOW)/views.tcl $(TOP_FLOW)/load.tcl \
                   $(silene_gsr.FUNC_SDC) $(FLOW_MAKEFILES)

silene_gsr-views: $(addprefix $(TOP_VIEWS)/silene_gsr,.lef _ss.lib _tt.lib _ff.lib)

$(TOP_BUILD)/final.spef: $(TOP_BUILD)/final.odb
	@test -f $@

# $(call top_view,LABEL,VIEW,LIBS): one view of final.odb
top_view = $(call stage,$(1),$(VIEW_SETTINGS),\
  $(top_env) TOP=$($*.TOP) FLOW_IN=$(TOP_BUILD)/final.odb VIEW_SPEF=$(TOP_BUILD)/final.spef \
  FLOW_SCAN_FREE=1 FLOW_CLOCK_TREE_BUILT=1 SDC_NO_DRIVING_CELL=1 VIEW=$(2) VIEW_LIBS='$(3)' VIEW_OUT=$@ \
  $(call run_pnr,$(TOP_FLOW)/views.tcl,$(@D)/logs/views_$(2).log))

$(TOP_VIEWS)/silene_gsr.lef: $(BUILD_ROOT)/%/views/silene_gsr.lef: $(TOP_VIEW_INPUTS) $(TILE_LEF)
	$(call top_view,abstract,lef,)

$(TOP_VIEWS)/silene_gsr_ss.lib: $(BUILD_ROOT)/%/views/silene_gsr_ss.lib: $(TOP_VIEW_INPUTS) $(TILE_LIB)
	$(call top_view,SS timing view,ss,$(KIT_LIBS_SS) $(SRAM_LIB) $(TILE_LIB))

$(TOP_VIEWS)/silene_gsr_tt.lib: $(BUILD_ROOT)/%/views/silene_gsr_tt.lib: $(TOP_VIEW_INPUTS)
	$(call top_view,TT timing view,tt,$(KIT_LIBS_TT) $(SRAM_LIB) $(TILE_LIB_TT))

$(TOP_VIEWS)/silene_gsr_ff.lib: $(BUILD_ROOT)/%/views/silene_gsr_ff.lib: $(TOP_VIEW_INPUTS) $(TILE_LIB_FF)
	$(call top_view,FF timing view,ff,$(KIT_LIBS_FF) $(SRAM_LIB) $(TILE_LIB_FF))

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# One whole run at a time on this machine. Between layouts the quick target
# runs the slack and electrical checks into a folder of their own.
# The bump feed points are committed with the configuration, so the run
# first holds them to the routed die and fails if they no longer match.
silene_gsr-signoff: $(TOP_BUILD)/final.gds
	$(call bump_sources,$(TOP_BUILD)/reports/power_sources.toml)
	@cmp -s $(TOP_BUILD)/reports/power_sources.toml $(silene_gsr.BUMPS) || \
	  { echo "silene_gsr: $(silene_gsr.BUMPS) does not match the routed die, run make silene_gsr-sources"; exit 1; }
	signoff run $(silene_gsr.SIGNOFF) $(SIGNOFF_FLAGS)

silene_gsr-quick: $(TOP_BUILD)/final.odb
	signoff run $(silene_gsr.SIGNOFF) --only slack,electrical --out $(BUILD_ROOT)/signoff/silene_gsr.quick

# $(call bump_sources,OUTPUT): feed points of the routed top's bumps
bump_sources = { echo "\# Generated by make silene_gsr-sources (flow/silene_gsr/bump_sources.py)"; \
  python3 $(TOP_FLOW)/bump_sources.py --def $(TOP_BUILD)/final.def --pitch $(silene_gsr.BUMP_PITCH) \
  --vss-offset $(silene_gsr.BUMP_VSS_OFFSET) --pad $(silene_gsr.BUMP_SIZE) --layer M9; } > $(1).new && mv $(1).new $(1)

silene_gsr-sources: $(TOP_BUILD)/final.odb
	$(call bump_sources,$(silene_gsr.BUMPS))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# $(call check_top_floorplan,DEF,REPORT)
check_top_floorplan = python3 scripts/check_floorplan_top.py --def $(1) \
  $(addprefix --lef ,$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(SRAM_LEF) $(TILE_LEF)) \
  --pin-order $(silene_gsr.FP_PIN_ORDER) --max-channel $(silene_gsr.FP_CHANNEL) \
  --settings $(TOP_FLOW)/silene_gsr.mk --routing-layers $(silene_gsr.FLOW_ROUTING_LAYERS) \
  2>&1 | tee $(2)

silene_gsr-check: $(TOP_BUILD)/7_place.odb
	$(call check_top_floorplan,$(TOP_BUILD)/7_place.def,$(TOP_BUILD)/reports/check_floorplan.txt)

# $(call check_top_flow,ODB,SDC,NAME,LOG_DIR): constraints, supplies and macros in one mode
check_top_flow = $(top_env) CHECK_ODB=$(1) CHECK_SDC=$(2) CHECK_NAME=$(3) \
  ASYNC_PORTS='$(silene_gsr.ASYNC_PORTS)' \
  $(call run_pnr,$(TOP_FLOW)/check.tcl,$(4)/check_$(3).log)

silene_gsr-check-flow: $(TOP_BUILD)/7_place.odb
	$(call check_top_flow,$<,$(silene_gsr.FUNC_SDC),func,$(TOP_BUILD)/logs)
	$(call check_top_flow,$<,$(silene_gsr.SHIFT_SDC),shift,$(TOP_BUILD)/logs)
	python3 $(TOP_FLOW)/untimed.py $(TOP_BUILD)/reports/untimed_func.txt $(TOP_BUILD)/reports/untimed_shift.txt
	$(call check_logs,$(TOP_BUILD)/logs/[0-7]_*.log $(TOP_BUILD)/logs/check_*.log)

silene_gsr-early: $(TOP_BUILD)/7_place.odb
	signoff run $(silene_gsr.SIGNOFF) --early $(TOP_BUILD)/7_place.def

# ----------------------------------------------------------------------------
# Checks seen to fail
# ----------------------------------------------------------------------------
# Each bad input must fail its check; one that passes stops the target.
TOP_BAD := $(TOP_BUILD)/bad
TOP_BAD_DEFS := mirrored_tile turned_sram wide_channel swapped_pins high_pin broken_chain

# $(call expect_failure,LABEL,COMMAND)
expect_failure = if ( $(2) ) > $(TOP_BAD)/$(1).log 2>&1; then \
  echo "$(1): the check passed a bad input"; exit 1; else echo "$(1): failed as it should"; fi

silene_gsr-test-checks: $(TOP_BUILD)/7_place.odb
	@rm -rf $(TOP_BAD) && mkdir -p $(TOP_BAD)
	@$(foreach fault,$(TOP_BAD_DEFS),\
	  python3 $(TOP_FLOW)/bad_def.py $(fault) $(TOP_BUILD)/7_place.def $(TOP_BAD)/$(fault).def && \
	  $(call expect_failure,$(fault),$(call check_top_floorplan,$(TOP_BAD)/$(fault).def,/dev/null));)
	@$(call expect_failure,high_routing_layer,\
	  $(subst --routing-layers M2-M7,--routing-layers M2-M8,$(call check_top_floorplan,$(TOP_BUILD)/7_place.def,/dev/null)))
	@$(foreach damage,supply overlap,\
	  $(top_env) CHECK_ODB=$< CHECK_DAMAGE=$(damage) CHECK_OUT=$(TOP_BAD)/$(damage).odb \
	    $(call run_pnr,$(TOP_FLOW)/damage.tcl,$(TOP_BAD)/damage_$(damage).log) && \
	  $(call expect_failure,$(damage),$(call check_top_flow,$(TOP_BAD)/$(damage).odb,$(silene_gsr.FUNC_SDC),$(damage),$(TOP_BAD)));)
	@sed 's/get_ports {rst_n cfg_rst_n}/get_ports {rst_n cfg_reset_n}/' $(silene_gsr.FUNC_SDC) > $(TOP_BAD)/unmatched.sdc
	@$(call expect_failure,unmatched_name,{ $(call check_top_flow,$<,$(TOP_BAD)/unmatched.sdc,unmatched,$(TOP_BAD)) || true; } && \
	  $(call check_logs,$(TOP_BAD)/check_unmatched.log))
	@grep -v 'set_input_delay.*stream_inputs' $(silene_gsr.FUNC_SDC) > $(TOP_BAD)/no_budget.sdc
	@$(call expect_failure,missing_budget,$(call check_top_flow,$<,$(TOP_BAD)/no_budget.sdc,budget,$(TOP_BAD)))
	@grep -v 'create_clock -name cfg_clk' $(silene_gsr.FUNC_SDC) | sed 's/{clk cfg_clk}/clk/' > $(TOP_BAD)/no_clock.sdc
	@$(call expect_failure,unclocked,$(call check_top_flow,$<,$(TOP_BAD)/no_clock.sdc,clock,$(TOP_BAD)))
	@# the stream with no layout for the tile, and feed points on a layer without straps
	@$(call expect_failure,tile_without_gds,$(PYTHON_EXE) $(TOP_FLOW)/stream.py --def $(TOP_BUILD)/7_place.def \
	  --tech-lef $(KIT_TECH_LEF) $(addprefix --lef ,$(KIT_CELL_LEFS) $(SRAM_LEF) $(TILE_LEF)) \
	  $(addprefix --gds ,$(wildcard $(KIT_DIR)/gds/asap7sc7p5t_28_*_220121a.gds)) \
	  --layer-map $(KIT_DIR)/KLayout/asap7.lyt --empty fakeram_256x128 --out $(TOP_BAD)/no_tile.gds)
	@$(call expect_failure,sources_without_straps,python3 $(TOP_FLOW)/bump_sources.py --def $(TOP_BUILD)/3_pdn.def --layer M7)
	@# shift mode alone leaves the port registers untimed, as if functional mode did too
	@$(call check_top_flow,$<,$(silene_gsr.SHIFT_SDC),shift,$(TOP_BAD)) > /dev/null
	@$(call expect_failure,untimed_everywhere,\
	  python3 $(TOP_FLOW)/untimed.py $(TOP_BUILD)/reports/untimed_shift.txt $(TOP_BUILD)/reports/untimed_shift.txt)
