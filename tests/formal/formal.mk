# ============================================================================
# formal.mk -- proof of the stream slice against its frozen version
# ============================================================================
# formal-skid       proves the slice's ports equal to the frozen slice's at
#                   widths 4, 65, 129 and 132 (PDR, about a minute)
# formal-skid-bad   the same proof at width 4 must fail on a slice whose
#                   second entry also loads while it is read

FORMAL_DIR         := $(BUILD_ROOT)/formal
SKID_FROZEN_COMMIT := 4f8958c
SKID_FROZEN        := $(FORMAL_DIR)/gsr_axis_skid_frozen.sv
SKID_BROKEN        := $(FORMAL_DIR)/gsr_axis_skid_broken.sv
SKID_SBY           := tests/formal/skid_equiv.sby

.PHONY: formal-skid formal-skid-bad formal-skid-frozen

# Frozen slice, renamed so that both slices can stand in one design
formal-skid-frozen:
	mkdir -p $(FORMAL_DIR)
	git show $(SKID_FROZEN_COMMIT):rtl/top/gsr_axis_skid.sv \
	  | sed 's/^module gsr_axis_skid /module gsr_axis_skid_frozen /' > $(SKID_FROZEN)
	grep -q '^module gsr_axis_skid_frozen ' $(SKID_FROZEN)

formal-skid: formal-skid-frozen
	SKID=rtl/top/gsr_axis_skid.sv SKID_FROZEN=$(SKID_FROZEN) \
	  sby -f -j 4 --prefix $(FORMAL_DIR)/skid_equiv $(SKID_SBY)

# Only a counterexample passes: a slice that fails to parse does not.
formal-skid-bad: formal-skid-frozen
	sed 's/^\( *assign entry_b_load = rst | \)(ready_q & ~read_ptr);/\1ready_q;/' \
	  rtl/top/gsr_axis_skid.sv > $(SKID_BROKEN)
	! cmp -s rtl/top/gsr_axis_skid.sv $(SKID_BROKEN)
	SKID=$(SKID_BROKEN) SKID_FROZEN=$(SKID_FROZEN) \
	  sby -f --prefix $(FORMAL_DIR)/skid_broken $(SKID_SBY) width4 > $(FORMAL_DIR)/skid_broken.log 2>&1 || true
	grep -q 'DONE (FAIL, rc=2)' $(FORMAL_DIR)/skid_broken.log
	@echo "formal-skid-bad: the broken slice failed as it should"
