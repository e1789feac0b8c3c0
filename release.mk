# ============================================================================
# release.mk -- full sign-off of both levels and the hand-off views
# ============================================================================
# make signoff   both levels to GDS, the sign-off command on the tile and then
#                the top (one at a time, for memory), then the own checks
# make handoff   the views for chip integration, under build/handoff

HANDOFF := build/handoff

.PHONY: signoff handoff
signoff:
	$(MAKE) --no-print-directory gsr_lane-final gsr_lane-gds gsr_lane-views
	$(MAKE) --no-print-directory gsr_lane-signoff
	$(MAKE) --no-print-directory silene_gsr-final silene_gsr-views
	$(MAKE) --no-print-directory silene_gsr-signoff
	$(MAKE) --no-print-directory -k checks

handoff: build/silene_gsr/final.gds silene_gsr-views
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp build/silene_gsr/final.gds $(HANDOFF)/silene_gsr.gds
	cp build/silene_gsr/final.v $(HANDOFF)/silene_gsr.v
	cp build/silene_gsr/final.def $(HANDOFF)/silene_gsr.def
	cp build/gsr_lane/final.gds $(HANDOFF)/gsr_lane.gds
	cp build/gsr_lane/final.v $(HANDOFF)/gsr_lane.v
	cp build/gsr_lane/views/gsr_lane.lef build/gsr_lane/views/gsr_lane_*.lib $(HANDOFF)/
	cp constraints/silene_gsr.func.sdc constraints/silene_gsr.shift.sdc $(HANDOFF)/
	cp flow/silene_gsr/pin_order.txt $(HANDOFF)/pin_order.txt
	cp build/silene_gsr/views/silene_gsr.lef build/silene_gsr/views/silene_gsr_*.lib $(HANDOFF)/
	for spef in build/signoff/silene_gsr/parasitics/*.spef; do cp "$$spef" $(HANDOFF)/silene_gsr_$$(basename $$spef); done
	cat build/checks/*/vt*.txt > $(HANDOFF)/vt_leakage.rpt
	ls -l $(HANDOFF)
