ifndef TOOLS_MK
include tools/tools.mk
endif

.PHONY: idle-watch idle-watch-fault idle-watch-judge

# IDLE WATCH ON RELEASE 1.5
# The sign-off bench's runs on the 1.5 copy with tb/kd_idle_watch.sv bound
# into the block and into each context. The watch keeps each tenant's wait
# cycles in hand from the lookups, held cycles, gap flags and closes that it
# sees, and judges the stage's own count, every held cycle and every gap flag
# against the rules of release 1.5. A run passes when the bench passes and the
# watch finds no fault. Sign-off's bench cannot carry the watch, since it
# reaches inside the block. The fault case lowers GAP_WAIT to 1 in a copy of
# the RTL, which the bench alone lets through.
IDLE_WATCH_LOGS ?= $(IDLE_DIR)/bench/idle_watch
IDLE_WATCH_FAULTY := $(IDLE_DIR)/faulty_idle_watch

IDLE_WATCH_RUN = $(SIM_RUN) $(FOUR_STATE_SOURCES) $(1) $(IDLE_DIR)/tb/kd_model.sv $(IDLE_DIR)/tb/kolyma_dba_tb.sv \
	$(IDLE_DIR)/tb/kd_idle_watch.sv --top kolyma_dba_tb --seed 1

# $(1) folder, $(2) RTL
define idle_watch_runs
	@test -f $(IDLE_DIR)/tb/kd_idle_watch.sv || { echo "no $(IDLE_DIR)/tb/kd_idle_watch.sv in the 1.5 copy"; exit 1; }
	rm -rf $(1)
	@mkdir -p $(1)
	@for run in $(BENCH_RUNS); do \
		name=$$(echo $$run | tr -d + | tr ,= _-); \
		$(call IDLE_WATCH_RUN,$(2)) $$(echo $$run | tr , ' ') +period_ns=8 +preset_contracts \
			> $(1)/$$name.log 2> $(1)/$$name.err; \
		echo $$? > $(1)/$$name.log.rc; \
	done
endef

# $(1) folder
define idle_watch_judge
	@pass=0; fail=0; \
	for log in $(1)/*.log; do \
		name=$$(basename $$log .log); \
		if [ "$$(cat $$log.rc)" = 0 ] && grep -q '^IDLE WATCH PASS' $$log && grep -q -x 'BENCH PASS' $$log && \
			! grep -q -E 'idle watch:|^ERROR|BENCH FAIL|assertion failed' $$log $${log%.log}.err; then \
			pass=$$((pass + 1)); echo "PASS  $$name:$$(grep -h '^IDLE WATCH PASS' $$log | cut -d : -f 2-)"; \
		else \
			fail=$$((fail + 1)); \
			echo "FAIL  $$name: $$(grep -h -m 1 -E 'idle watch:|^ERROR|BENCH FAIL|assertion failed|^IDLE WATCH' $$log || tail -n 1 $$log)"; \
		fi; \
	done; \
	if [ $$fail = 0 ] && [ $$pass -gt 0 ]; then echo "IDLE WATCH PASS: $$pass runs"; \
	else echo "IDLE WATCH FAIL: $$pass runs passed, $$fail failed"; exit 1; fi
endef

idle-watch: $(IDLE_DIR)/patched
	$(call idle_watch_runs,$(IDLE_WATCH_LOGS),$(IDLE_RTL))
	$(call idle_watch_judge,$(IDLE_WATCH_LOGS))

idle-watch-fault: $(IDLE_DIR)/patched tests/cases/idle_gap_wait.sed
	rm -rf $(IDLE_WATCH_FAULTY)
	mkdir -p $(IDLE_WATCH_FAULTY)
	cp -r $(IDLE_DIR)/rtl $(IDLE_WATCH_FAULTY)/
	sed -E -i -f tests/cases/idle_gap_wait.sed $(IDLE_WATCH_FAULTY)/rtl/kd_overhead_stage.sv
	@if cmp -s $(IDLE_DIR)/rtl/kd_overhead_stage.sv $(IDLE_WATCH_FAULTY)/rtl/kd_overhead_stage.sv; then \
		echo "idle_gap_wait.sed changed nothing"; exit 1; fi
	$(call idle_watch_runs,$(IDLE_WATCH_FAULTY)/bench,$(patsubst $(IDLE_DIR)/%,$(IDLE_WATCH_FAULTY)/%,$(IDLE_RTL)))
	$(call expect_failure,$(MAKE) --no-print-directory idle-watch-judge IDLE_WATCH_LOGS=$(IDLE_WATCH_FAULTY)/bench,$(IDLE_DIR)/checks/faults/idle_watch.txt,IDLE WATCH)
	@grep -m 1 'idle watch: .* wait cycles in hand in the stage' $(IDLE_DIR)/checks/faults/idle_watch.txt \
		|| { echo "the watch failed, but not on the stage's count of wait cycles"; exit 1; }

idle-watch-judge:
	$(call idle_watch_judge,$(IDLE_WATCH_LOGS))
