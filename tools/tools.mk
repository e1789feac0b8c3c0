# ============================================================================
# tools.mk -- command lines of the synthesis, layout and check tools
# ============================================================================
# Every other file of the flow reaches these tools through the variables
# and functions below: synthesis, the layout tool, the simulator and the
# equivalence checker.

TOOLS_DIR := tools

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
run_pnr = FLOW_HOOKS=$(TOOLS_DIR)/hooks \
  laypnr -exit -no_splash -threads $(PNR_THREADS) $(1) 2>&1 | tee $(2)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# $(call run_equiv,JOB,LOG): run in the job's own folder, which must be a
# real path, with its inputs one folder below
run_equiv = cd $(dir $(1)) && eqcheck --config $(notdir $(1)) --threads $(EQUIV_THREADS) 2>&1 | tee $(2)

# Keys of the equivalence job: TOP, REFERENCE, NETLIST, LIBS, HINTS, WALL_S
equiv_job = $(TOOLS_DIR)/equiv_job.py

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# $(call run_sim,FILE_LIST,TOP,SEED,LOG)
run_sim = poppy sim -f $(1) --top $(2) --seed $(3) 2>&1 | tee $(4)

# ----------------------------------------------------------------------------
# Messages
# ----------------------------------------------------------------------------
# Patterns of log lines that fail a flow check (one regular expression a line)
LOG_FAILURES := $(TOOLS_DIR)/log_failures.txt
