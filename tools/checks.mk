# ============================================================================
# checks.mk -- command lines of the project's own sign-off checks
# ============================================================================

CHECKS_THREADS ?= 4

# Static timing in OpenROAD's Tcl: clock networks and flat timing
CHECKS_TIMER = laypnr -exit -no_splash -threads $(CHECKS_THREADS)

# Four-state gate simulation of the scan shift, given FILE_LIST TOP SEED
CHECKS_SIMULATOR = $(TOOLS_DIR)/sim_cmd.sh
