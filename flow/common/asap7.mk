# ============================================================================
# asap7.mk -- ASAP7 kit paths, libraries and cell choices
# ============================================================================

KIT_DIR     := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR := $(KIT_DIR)/lib/NLDM

# ----------------------------------------------------------------------------
# Liberty by corner, RVT first
# ----------------------------------------------------------------------------
# The first threshold named gives the flip-flops and clock gates.
KIT_VTS := RVT LVT SLVT

kit_libs = $(foreach vt,$(KIT_VTS), \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

KIT_LIBS_SS := $(strip $(call kit_libs,SS))
KIT_LIBS_TT := $(strip $(call kit_libs,TT))
KIT_LIBS_FF := $(strip $(call kit_libs,FF))

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
KIT_TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_CELL_LEFS := \
  $(KIT_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
KIT_SET_RC  := $(KIT_DIR)/setRC.tcl
KIT_TRACKS  := $(KIT_DIR)/openRoad/make_tracks.tcl
KIT_RCX     := $(KIT_DIR)/rcx_patterns.rules
KIT_SITE    := asap7sc7p5t

# ----------------------------------------------------------------------------
# Cell choices
# ----------------------------------------------------------------------------
# The weak xp cells are barred as the kit's own flow does, to ease routing.
# Flip-flops without a scan twin (DFFHQx4, the set/reset and negative-edge
# flops) and latches are barred, because scan insertion swaps every DFFHQN for
# an SDFH. Only ICGx1 in RVT may be inferred as a clock gate.
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* \
  SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL

KIT_CLOCK_GATE := ICGx1_ASAP7_75t_R
KIT_TIE_HIGH   := TIEHIx1_ASAP7_75t_R H
KIT_TIE_LOW    := TIELOx1_ASAP7_75t_R L
KIT_TAP_CELL   := TAPCELL_ASAP7_75t_R
KIT_PORT_BUFFER := BUFx4_ASAP7_75t_R
# Fill and decaps come in every flavour: a gap takes the implant of the
# cells beside it.
KIT_FILL_CELLS := $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) \
  DECAPx10_ASAP7_75t_$(vt))

# Scan twins: plain flop, scan flop
KIT_SCAN_PAIRS := DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3

# ----------------------------------------------------------------------------
# Stream out
# ----------------------------------------------------------------------------
KIT_LYT       := $(KIT_DIR)/KLayout/asap7.lyt
KIT_CELL_GDS  := $(KIT_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
  $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

export KIT_TECH_LEF KIT_CELL_LEFS KIT_LIBS_SS KIT_LIBS_FF KIT_SET_RC KIT_TRACKS KIT_RCX KIT_SITE KIT_TAP_CELL \
  KIT_SCAN_PAIRS

# The top's SRAM, also used to test the macro checks
KIT_SRAM     := fakeram_256x128
KIT_SRAM_LEF := $(KIT_DIR)/lef/fakeram_256x128.lef
KIT_SRAM_LIB := $(KIT_LIB_DIR)/fakeram_256x128.lib
