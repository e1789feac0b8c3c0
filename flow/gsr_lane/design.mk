# ============================================================================
# design.mk -- gsr_lane settings by stage of the flow
# ============================================================================

gsr_lane.TOP         := gsr_lane
gsr_lane.DESIGN_JSON := designs/gsr_lane.json
gsr_lane.FUNC_SDC    := constraints/gsr_lane.func.sdc
gsr_lane.SHIFT_SDC   := constraints/gsr_lane.shift.sdc
gsr_lane.SIGNOFF     := signoff/gsr_lane.toml

# ----------------------------------------------------------------------------
# Floorplan targets, held by scripts/check_floorplan.py
# ----------------------------------------------------------------------------
# Highest layer of any signal, pin or supply wire of the tile
gsr_lane.TOP_LAYER := M5
# Edge, pin layer and ports: cache side west, broadcast and reduction east,
# clock, reset, scan and row index south
gsr_lane.PIN_SIDES := \
  left:M4:cache_rdata*,pix_valid,pix_data* \
  right:M4:cmd*,dloss_*,sum_* \
  bottom:M5:clk,rst,scan_en,test_mode,scan_in*,scan_out*,lane_row*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
gsr_lane.SYNTH_EFFORT := medium
gsr_lane.SYNTH_KEEP   := none
# Share of the period that synthesis aims at, leaving room for the setup
# of the scan flops that replace its flip-flops
gsr_lane.SYNTH_AIM    := 0.96

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Utilization of the placed scan netlist before the clock tree, in percent,
# with the growth from placement repair estimated from the last run.
gsr_lane.CORE_UTILIZATION  := 58
gsr_lane.REPAIR_GROWTH     := 1.5
# Core width over height
gsr_lane.CORE_ASPECT_RATIO := 1.5
# Steps in um: 8 sites and 9 M5 tracks across, 8 rows and 45 M4 tracks up
gsr_lane.CORE_WIDTH_STEP   := 0.432
gsr_lane.CORE_HEIGHT_STEP  := 2.16
# Core fixed at RTL freeze (die 147.312 x 99.360 um); the sizing above
# gave it at freeze and is kept for the estimate in the log
gsr_lane.CORE_WIDTH        := 144.72
gsr_lane.CORE_HEIGHT       := 97.2
# Keep-out between core and die edge, in um
gsr_lane.CORE_MARGIN_X     := 1.296
gsr_lane.CORE_MARGIN_Y     := 1.08
gsr_lane.TAP_DISTANCE      := 25
gsr_lane.IO_PLACER_H       := M4
gsr_lane.IO_PLACER_V       := M5
gsr_lane.PIN_CORNER_AVOIDANCE := 2.0
gsr_lane.PIN_MIN_DISTANCE  := 2

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
gsr_lane.SCAN_ENABLE_PORT := scan_en
gsr_lane.SCAN_IN_PORTS    := scan_in[0] scan_in[1]
gsr_lane.SCAN_OUT_PORTS   := scan_out[0] scan_out[1]
gsr_lane.SCAN_CLOCK       := clk
gsr_lane.SCAN_STRIP_WIDTH := 5.4
# Registers that may not end a chain: first stages of synchronizers
# (gsr_sync's first_stage)
gsr_lane.SCAN_NO_END      := *first_stage*

# Restitch behind the tree: each chain takes its flops clock leaf by leaf,
# in bands of SCAN_RESTITCH_BAND um, with a lockup latch at every change of
# leaf closer than SCAN_LOCKUP_SPAN um. Release 1.1 kept the chains as
# stitched by place, and 1,755 of its 1,838 hold cells sat on their hops.
# SCAN_RESTITCH_ORDER tree takes the leaves in the order of the clock tree
# instead, with a latch only where a hop's skew at FF, with
# SCAN_LOCKUP_DERATE on each unshared clock path, exceeds SCAN_LOCKUP_SKEW
# ps (runs/gsr_lane-scan-order.rst); release 1.2 keeps the bands.
gsr_lane.SCAN_RESTITCH       := 1
gsr_lane.SCAN_RESTITCH_ORDER := bands
gsr_lane.SCAN_LOCKUP_CELL    := DLLx1_ASAP7_75t_R
gsr_lane.SCAN_RESTITCH_BAND  := 20
gsr_lane.SCAN_LOCKUP_SPAN    := 150

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
gsr_lane.PDN_RAIL_WIDTH    := 0.018
gsr_lane.PDN_STRAP_LAYER   := M5
gsr_lane.PDN_STRAP_WIDTH   := 0.12
gsr_lane.PDN_STRAP_SPACING := 0.072
gsr_lane.PDN_STRAP_PITCH   := 5.4

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
gsr_lane.MIN_ROUTING_LAYER      := M2
gsr_lane.MAX_ROUTING_LAYER      := M5
gsr_lane.PLACE_DENSITY          := 0.65
gsr_lane.GPL_TIMING_DRIVEN      := 1
gsr_lane.GPL_ROUTABILITY_DRIVEN := 1
gsr_lane.PORT_BUFFER            := BUFx4_ASAP7_75t_R
# Ports held by case analysis, which buffer_ports passes by
gsr_lane.CASE_PORTS             := scan_en test_mode
gsr_lane.MAX_WIRE_LENGTH        := 0
gsr_lane.SLEW_MARGIN            := 10
gsr_lane.CAP_MARGIN             := 10
gsr_lane.DPL_MAX_DISPLACEMENT   := 10

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# One flavour of buffer throughout, SLVT for a short tree: its insertion
# delay is what the derates act on. Times in ps, lengths in um.
gsr_lane.CTS_BUFFERS          := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
gsr_lane.CTS_ROOT_BUFFER      := BUFx12f_ASAP7_75t_SL
gsr_lane.CTS_MAX_SKEW         := 30
gsr_lane.CTS_MAX_SLEW         := 50
gsr_lane.CTS_CLUSTER_SIZE     := 24
gsr_lane.CTS_CLUSTER_DIAMETER := 20
gsr_lane.CTS_WIRE_LAYER       := M5
gsr_lane.MIN_CLOCK_LAYER      := M4
# The restitch's latches move cells on legalization, and the repairs then
# closed at 15.9 ps of setup, so they keep 10 ps in hand.
gsr_lane.SETUP_MARGIN         := 10
# Flat timing at the top reads hold 4 to 6 ps worse than the tile alone.
gsr_lane.HOLD_MARGIN          := 12
# Stages that repair hold: cts, grt and route (the extracted wires). With
# HOLD_REPAIR_PAD 1 the repair also pads the ends that meet its margin
# narrowly; with 0 it brings the ends that miss up to the margin alone.
# Release 1.1 repaired behind the tree and on the global route, with
# padding, and the estimates there asked for cells that the routed wires do
# not need.
gsr_lane.HOLD_REPAIR_STAGES   := route
gsr_lane.HOLD_REPAIR_PAD      := 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
gsr_lane.GRT_ADJUSTMENT := 0.25
gsr_lane.FILL_CELLS     := $(KIT_FILL_CELLS)
gsr_lane.DRT_END_ITER   := 64

# ----------------------------------------------------------------------------
# Threshold recovery
# ----------------------------------------------------------------------------
# Cells move to the next slower flavour where every path through them keeps
# RECOVER_SLACK (ps) of setup slack; the tile's worst setup and hold slack
# must not fall.
gsr_lane.RECOVER_SLACK := 60 40 25

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# Last stage of the routed tile; 12_eco once sign-off asks for repairs
gsr_lane.FINAL_FROM := 11_recover
