ifndef TOOLS_MK
include tools/tools.mk
endif

.PHONY: fix-reset-paths fix-reset-paths-fault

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
