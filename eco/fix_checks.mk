.PHONY: fix-sram-views fix-sram-views-fault fix-reset-paths fix-reset-paths-fault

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

# RESET PATHS OF RELEASE 1.4
# The SRAM rule of the earlier releases, and a rule for the ring reset. With
# test_mode held low, every path from ring_rst_n to the clear of a flop that
# feeds the request FIFO's storage or write pointers must pass a data input
# of a flop on ring_clk. The FIFO itself has no reset, so a clear between two
# ring_clk edges could change the word or the push that it takes on the next
# edge. Release 1.3's final netlist must fail the ring rule.
FIX_RESET_PATHS = $(RESET_PATHS) --fifo 'u_ring.u_request_fifo.storage*' --fifo 'u_ring.u_request_fifo.write_*' \
	--fifo-reset ring_rst_n --fifo-clock ring_clk

fix-reset-paths: $(FIX_DIR)/final/$(FLOW_TOP).v eco/reset_paths.py eco/functional_eco.py
	$(call run_check,$(FIX_RESET_PATHS) $<,$(FIX_CHECK_DIR)/reset_paths.txt,Reset paths of)

fix-reset-paths-fault: $(REFILL_FINAL)/$(FLOW_TOP).v eco/reset_paths.py eco/functional_eco.py
	$(call expect_failure,$(FIX_RESET_PATHS) $<,$(FIX_CHECK_DIR)/faults/reset_paths.txt,RESET PATHS)
	@grep -q '^RESET PATHS FAIL: .* clears of flops that feed ' $(FIX_CHECK_DIR)/faults/reset_paths.txt \
		|| { echo "the ring rule did not fail on release 1.3"; exit 1; }
