.PHONY: fix-sram-views fix-sram-views-fault

# SRAM READ PIN LIMITS
# The A_DOUT capacitance limit of every SRAM Liberty view that the 1.4 flow
# stages and sign-off configuration read must be the kit's 64 fF. The fault
# cases are release 1.3's views: the flow platform's copies, and the 1.3
# configuration, which names no view of its own.
SRAM_VIEWS_CHECK = python3 scripts/sram_views.py

fix-sram-views: scripts/sram_views.py flow/settings.tcl $(FIX_SIGNOFF)
	$(call run_check,$(FIX_ENV) $(SRAM_VIEWS_CHECK) $(FIX_SIGNOFF),$(FIX_CHECK_DIR)/sram_views.txt,SRAM read pin limits)

fix-sram-views-fault: scripts/sram_views.py flow/settings.tcl $(FIX_SIGNOFF) $(REFILL_SIGNOFF)
	$(call expect_failure,SRAM_LIBERTY=platform $(SRAM_VIEWS_CHECK) $(FIX_SIGNOFF),$(FIX_CHECK_DIR)/faults/sram_views_platform.txt,SRAM VIEWS)
	$(call expect_failure,$(FIX_ENV) $(SRAM_VIEWS_CHECK) $(REFILL_SIGNOFF),$(FIX_CHECK_DIR)/faults/sram_views_refill.txt,SRAM VIEWS)
