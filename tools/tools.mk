# ============================================================================
# tools.mk -- command lines of the synthesis, layout and check tools
# ============================================================================
# Every other file of the flow reaches these tools through the variables
# and functions below: synthesis, the layout tool, the simulator and the
# equivalence checker.

TOOLS_DIR := tools
# Tool-specific additions to the layout stages, one file per stage
HOOKS_DIR := $(TOOLS_DIR)/hooks

SYNTH_THREADS ?= 8
PNR_THREADS   ?= 8
EQUIV_THREADS ?= 8

# Liberty parsed once and kept for later runs
SYNTH_LIB_CACHE ?= build/tools/liberty_cache

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# $(call run_synth,LOG): settings come as SYN_* in the environment
run_synth = SYN_THREADS=$(SYNTH_THREADS) SYN_LIB_CACHE=$(SYNTH_LIB_CACHE) SYN_SDC_DIR=/opt/signoff \
  gatesyn $(TOOLS_DIR)/synth.tcl 2>&1 | tee $(1)

# $(call write_reference,TOP,LIBS,FILE_LIST,INC_LIST,DEFINES_LIST,REMOVED_PORTS,OUT,LOG)
write_reference = gatesyn ref --top $(1) $(addprefix --lib ,$(2)) \
  $$(sed 's/^/-I /' $(4)) $$(sed 's/^/-D /' $(5)) $(addprefix --remove-port ,$(6)) \
  --findings $(7).findings -o $(7) $$(cat $(3)) 2>&1 | tee $(8)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call run_pnr,SCRIPT,LOG): a layout stage in OpenROAD's Tcl
run_pnr = FLOW_HOOKS=$(HOOKS_DIR) \
  laypnr -exit -no_splash -threads $(PNR_THREADS) $(1) 2>&1 | tee $(2)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# eqcheck refuses paths through a link and inputs in its working folder, so
# the job runs in the real build folder with its inputs one folder below.
equiv_dir = $(realpath $(BUILD_ROOT))/$(1)/$(if $(3),$(3),equiv)
scan_out_buses = $(sort $(foreach port,$($(1).SCAN_OUT_PORTS),$(firstword $(subst [, ,$(port)))))

# $(call equiv_flow,DESIGN,NETLIST[,FOLDER]): the netlist against the
# design's RTL, with scan off and the scan outputs taken off both; only
# exit 0 passes
equiv_flow = \
  rm -rf $(equiv_dir) && mkdir -p $(equiv_dir)/in && \
  $(call write_reference,$($(1).TOP),$(KIT_LIBS_SS),$(BUILD_ROOT)/$(1)/synth_files.f,$(BUILD_ROOT)/$(1)/synth_inc.f,\
    $(BUILD_ROOT)/$(1)/synth_defines.f,$(scan_out_buses),$(equiv_dir)/in/reference.v,$(equiv_dir)/reference.log) && \
  python3 $(TOOLS_DIR)/remove_ports.py $(2) $(scan_out_buses) > $(equiv_dir)/in/netlist.v && \
  cp -r $(BUILD_ROOT)/$(1)/synth/stages $(equiv_dir)/in/stages && \
  python3 $(TOOLS_DIR)/equiv_job.py --top $($(1).TOP) --reference in/reference.v --netlist in/netlist.v \
    $(addprefix --lib ,$(KIT_LIBS_SS)) --hints in/stages --clock $($(1).SCAN_CLOCK) \
    --hold $($(1).SCAN_ENABLE_PORT)=0 --wall $(EQUIV_WALL_S) --threads $(EQUIV_THREADS) > $(equiv_dir)/job.yaml && \
  cd $(equiv_dir) && eqcheck --config job.yaml 2>&1 | tee run.log

EQUIV_WALL_S ?= 1800

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(call run_sim,FILE_LIST,TOP,SEED,LOG): poppy's command line is in sim_cmd.sh
run_sim = $(TOOLS_DIR)/sim_cmd.sh $(1) $(2) $(3) 2>&1 | tee $(4)

# ----------------------------------------------------------------------------
# Messages
# ----------------------------------------------------------------------------
# Patterns of log lines that fail a flow check (one regular expression a line)
LOG_FAILURES := $(TOOLS_DIR)/log_failures.txt
