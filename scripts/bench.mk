ifndef TOOLS_MK
include tools/tools.mk
endif

BENCH_DIR ?= build/bench
ECO_DIR ?= build/eco

.PHONY: four-state-bench eco-four-state-bench review-maps eco-review-maps

# A bench run passes as sign-off judges it: a clean exit, BENCH PASS as the
# last line of its output, and no error, failed assertion or BENCH FAIL on the
# way. The simulator's own warnings go to a file of their own, since it
# prints their summary after the bench has finished. Every run is made, then
# the target fails if any did.
define judge_runs
	@pass=0; fail=0; \
	for log in $(1)/*.log; do \
		name=$$(basename $$log .log); \
		if [ "$$(cat $$log.rc)" = 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && \
			! grep -q -E '^ERROR|BENCH FAIL|assertion failed' $$log $${log%.log}.err; then \
			pass=$$((pass + 1)); echo "PASS  $$name"; \
		else \
			fail=$$((fail + 1)); echo "FAIL  $$name: $$(grep -h -m 1 -E '^ERROR|BENCH FAIL|assertion failed' $$log || tail -n 1 $$log)"; \
		fi; \
	done; \
	echo "$(2): $$pass passed, $$fail failed"; \
	test $$fail = 0
endef

# FOUR-STATE BENCH
# The sign-off bench's runs in the simulator, from unknown, with every
# contract word written before the first map as the interface requires.
# BENCH_PRESET= runs them as sign-off does, with the unused words left
# unwritten.
BENCH_PRESET ?= +preset_contracts
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

# $(1) folder, $(2) RTL, $(3) bench folder
define four_state_bench
	rm -rf $(1)
	@mkdir -p $(1)
	@for run in $(BENCH_RUNS); do \
		name=$$(echo $$run | tr -d + | tr ,= _-); \
		$(SIM_RUN) $(FOUR_STATE_SOURCES) $(2) $(3)/kd_model.sv $(3)/kolyma_dba_tb.sv --top kolyma_dba_tb --seed 1 \
			$$(echo $$run | tr , ' ') +period_ns=8 $(BENCH_PRESET) > $(1)/$$name.log 2> $(1)/$$name.err; \
		echo $$? > $(1)/$$name.log.rc; \
	done
	$(call judge_runs,$(1),Four-state bench $(if $(BENCH_PRESET),with contracts written,as sign-off runs it))
endef

four-state-bench:
	$(call four_state_bench,$(BENCH_DIR)/four_state$(if $(BENCH_PRESET),,_unwritten),$(FOUR_STATE_RTL),tb)

eco-four-state-bench: $(ECO_DIR)/patched
	$(call four_state_bench,$(ECO_DIR)/bench/four_state$(if $(BENCH_PRESET),,_unwritten),$(ECO_RTL),$(ECO_DIR)/tb)

# REVIEW MAPS
# Maps of review cases W1 and W4, which both releases fail. They stay out of
# ci and of the sign-off bench until the cases are closed.
REVIEW_MAPS := w1 w4
REVIEW_TENANTS_w1 := 8
REVIEW_TENANTS_w2 := 7
REVIEW_TENANTS_w4 := 7

# $(1) map, $(2) folder, $(3) RTL, $(4) bench folder
review_map_run = $(SIM_RUN) $(FOUR_STATE_SOURCES) $(3) $(4)/kd_model.sv $(4)/kd_review_maps_tb.sv --top kd_review_maps_tb \
	-G TENANTS=$(REVIEW_TENANTS_$(1)) --seed 1 +map=$(1) > $(2)/$(1).log 2> $(2)/$(1).err

# $(1) folder, $(2) RTL, $(3) bench folder, $(4) maps
define review_maps
	rm -rf $(1)
	@mkdir -p $(1)
	@status=0; \
	$(foreach map,$(or $(4),$(REVIEW_MAPS)),$(call review_map_run,$(map),$(1),$(2),$(3)) || status=1; \
		grep -E '^(W[124] map|FIGURE|REVIEW|ERROR)' $(1)/$(map).log || { tail -n 20 $(1)/$(map).log; status=1; }; \
		grep -q "^REVIEW $(map) PASS" $(1)/$(map).log || status=1;) \
	exit $$status
endef

review-maps:
	$(call review_maps,$(BENCH_DIR)/review_maps,$(FOUR_STATE_RTL),tb)

eco-review-maps: $(ECO_DIR)/patched
	$(call review_maps,$(ECO_DIR)/bench/review_maps,$(ECO_RTL),$(ECO_DIR)/tb)

# RELEASE 1.3 COPY
# The release 1.1 copy with the burst refill rule and its bench on top. The
# copy is made here only until eco/refill.mk provides it under the same name.
REFILL_DIR ?= build/refill
REFILL_PATCHES ?= eco/rtl.patch eco/tb.patch eco/refill_rtl.patch eco/refill_tb.patch
REFILL_RTL ?= $(patsubst rtl/%,$(REFILL_DIR)/rtl/%,$(FLOW_RTL))

ifeq ($(wildcard eco/refill.mk),)
$(REFILL_DIR)/patched: rtl/*.sv tb/*.sv $(REFILL_PATCHES)
	rm -rf $(REFILL_DIR)/rtl $(REFILL_DIR)/tb
	@mkdir -p $(REFILL_DIR)
	cp -r rtl tb $(REFILL_DIR)/
	for patch in $(REFILL_PATCHES); do patch -s -p1 -d $(REFILL_DIR) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@
endif

.PHONY: refill-review-maps refill-review-maps-fault refill-forced-close refill-forced-close-fault refill-watch refill-watch-fault refill-watch-judge \
	refill-read-on-fault

# REVIEW MAPS ON RELEASE 1.3
# W1, W2 and W4 on the 1.3 copy, which must pass them all. The fault case
# runs the same bench on the release 1.1 RTL, where each map must fail with
# its own verdict.
REFILL_REVIEW_MAPS := w1 w2 w4

refill-review-maps: $(REFILL_DIR)/patched
	$(call review_maps,$(REFILL_DIR)/bench/review_maps,$(REFILL_RTL),$(REFILL_DIR)/tb,$(REFILL_REVIEW_MAPS))

refill-review-maps-fault: $(REFILL_DIR)/patched $(ECO_DIR)/patched
	rm -rf $(REFILL_DIR)/bench/review_maps_fault
	@mkdir -p $(REFILL_DIR)/bench/review_maps_fault
	@status=0; \
	$(foreach map,$(REFILL_REVIEW_MAPS),\
		if $(call review_map_run,$(map),$(REFILL_DIR)/bench/review_maps_fault,$(ECO_RTL),$(REFILL_DIR)/tb); then \
			grep -E '^(FIGURE|REVIEW)' $(REFILL_DIR)/bench/review_maps_fault/$(map).log; \
			echo "review map $(map) passed on the release 1.1 RTL"; status=1; \
		elif grep '^REVIEW $(map) FAIL' $(REFILL_DIR)/bench/review_maps_fault/$(map).log; then \
			grep '^REVIEW $(map) MISS' $(REFILL_DIR)/bench/review_maps_fault/$(map).log; \
		else \
			tail -n 20 $(REFILL_DIR)/bench/review_maps_fault/$(map).log; \
			echo "review map $(map) did not fail with its own verdict"; status=1; \
		fi;) \
	test $$status = 0 && echo "REVIEW MAPS: $(REFILL_REVIEW_MAPS) failed on the release 1.1 RTL, as they must"

# FORCED CLOSE ON RELEASE 1.3
# The forced close at CYCLE_BUDGET while a run waits, at eight tenants, which
# sign-off's bench cannot set. The fault case takes the refill hold out of a
# copy of the 1.3 RTL, and the closes then no longer fall in a wait.
REFILL_CLOSE_RUN = $(SIM_RUN) $(FOUR_STATE_SOURCES) $(1) $(REFILL_DIR)/tb/kd_model.sv $(REFILL_DIR)/tb/kd_refill_close_tb.sv \
	--top kd_refill_close_tb --seed 1

refill-forced-close: $(REFILL_DIR)/patched
	$(call run_check,$(call REFILL_CLOSE_RUN,$(REFILL_RTL)),$(REFILL_DIR)/checks/forced_close_8.txt,FIGURE)
	@grep -q '^REFILL CLOSE PASS' $(REFILL_DIR)/checks/forced_close_8.txt

refill-forced-close-fault: $(REFILL_DIR)/patched tests/cases/refill_hold_off.sed
	rm -rf $(REFILL_DIR)/faulty
	mkdir -p $(REFILL_DIR)/faulty
	cp -r $(REFILL_DIR)/rtl $(REFILL_DIR)/faulty/
	sed -E -i -f tests/cases/refill_hold_off.sed $(REFILL_DIR)/faulty/rtl/kd_overhead_stage.sv
	@if cmp -s $(REFILL_DIR)/rtl/kd_overhead_stage.sv $(REFILL_DIR)/faulty/rtl/kd_overhead_stage.sv; then \
		echo "refill_hold_off.sed changed nothing"; exit 1; fi
	$(call expect_failure,$(call REFILL_CLOSE_RUN,$(patsubst $(REFILL_DIR)/%,$(REFILL_DIR)/faulty/%,$(REFILL_RTL))),$(REFILL_DIR)/checks/faults/forced_close_8.txt,REFILL CLOSE)

# CONTRACT READS BEHIND A HELD STREAM ON RELEASE 1.3
# The backpressure run reads every tenant's contract table while the walks of
# a map wait behind a held stream. The fault case keeps a copy's stopped walks
# reading without yielding the port to the ring, so the reads must wait for
# the stream and fail the run.
REFILL_READ_ON_DIR := $(REFILL_DIR)/faulty_read_on

refill-read-on-fault: $(REFILL_DIR)/patched tests/cases/refill_read_on.sed
	rm -rf $(REFILL_READ_ON_DIR)
	mkdir -p $(REFILL_READ_ON_DIR)
	cp -r $(REFILL_DIR)/rtl $(REFILL_READ_ON_DIR)/
	sed -E -i -f tests/cases/refill_read_on.sed $(REFILL_READ_ON_DIR)/rtl/kd_tenant_context.sv
	@if cmp -s $(REFILL_DIR)/rtl/kd_tenant_context.sv $(REFILL_READ_ON_DIR)/rtl/kd_tenant_context.sv; then \
		echo "refill_read_on.sed changed nothing"; exit 1; fi
	$(call expect_failure,$(SIM_RUN) $(FOUR_STATE_SOURCES) $(patsubst $(REFILL_DIR)/%,$(REFILL_READ_ON_DIR)/%,$(REFILL_RTL)) \
		$(REFILL_DIR)/tb/kd_model.sv $(REFILL_DIR)/tb/kolyma_dba_tb.sv --top kolyma_dba_tb --seed 1 \
		+test=backpressure +period_ns=8 +preset_contracts,$(REFILL_DIR)/checks/faults/read_on.txt,BENCH)
	@grep -m 1 'waited behind a held stream' $(REFILL_DIR)/checks/faults/read_on.txt \
		|| { echo "the backpressure run failed, but not on the contract reads behind the held stream"; exit 1; }

# REFILL WATCH ON RELEASE 1.3
# The sign-off bench's runs, the review maps and the forced close again, with
# tb/kd_refill_watch.sv bound into the block. The watch judges every cycle in
# which the overhead stage holds its read port, and every cycle in which the
# rule lets it hold, against the wait rule of release 1.3. Sign-off's bench
# cannot carry it, since it reaches inside the block. Only the watch's
# verdict is judged here. The fault case lets a copy of the RTL hold the port
# for a tenant whose offer was rejected, and runs the reoffer run on it.
REFILL_WATCH_RUN = $(SIM_RUN) $(FOUR_STATE_SOURCES) $(1) $(REFILL_DIR)/tb/kd_model.sv $(REFILL_DIR)/tb/kd_refill_watch.sv \
	$(REFILL_DIR)/tb/$(2).sv --top $(2) --seed 1

# $(1) folder
define refill_watch_judge
	@pass=0; fail=0; \
	for log in $(1)/*.log; do \
		if grep -q '^REFILL WATCH PASS' $$log && ! grep -q 'refill watch:' $$log; then \
			pass=$$((pass + 1)); \
		else \
			fail=$$((fail + 1)); echo "FAIL  $$(basename $$log .log): $$(grep -h -m 1 -E 'refill watch:|^REFILL WATCH' $$log || tail -n 1 $$log)"; \
		fi; \
	done; \
	if [ $$fail = 0 ] && [ $$pass -gt 0 ]; then echo "REFILL WATCH PASS: $$pass runs"; \
	else echo "REFILL WATCH FAIL: $$pass runs passed, $$fail failed"; exit 1; fi
endef

refill-watch: $(REFILL_DIR)/patched
	rm -rf $(REFILL_DIR)/bench/refill_watch
	@mkdir -p $(REFILL_DIR)/bench/refill_watch
	@for run in $(BENCH_RUNS); do \
		$(call REFILL_WATCH_RUN,$(REFILL_RTL),kolyma_dba_tb) $$(echo $$run | tr , ' ') +period_ns=8 +preset_contracts \
			> $(REFILL_DIR)/bench/refill_watch/$$(echo $$run | tr -d + | tr ,= _-).log 2>&1; \
	done
	@$(foreach map,$(REFILL_REVIEW_MAPS),$(call REFILL_WATCH_RUN,$(REFILL_RTL),kd_review_maps_tb) -G TENANTS=$(REVIEW_TENANTS_$(map)) \
		+map=$(map) > $(REFILL_DIR)/bench/refill_watch/review_$(map).log 2>&1;) true
	@$(call REFILL_WATCH_RUN,$(REFILL_RTL),kd_refill_close_tb) > $(REFILL_DIR)/bench/refill_watch/forced_close.log 2>&1; true
	$(call refill_watch_judge,$(REFILL_DIR)/bench/refill_watch)

refill-watch-fault: $(REFILL_DIR)/patched tests/cases/refill_hold_after_reject.sed
	rm -rf $(REFILL_DIR)/faulty_watch
	mkdir -p $(REFILL_DIR)/faulty_watch/bench
	cp -r $(REFILL_DIR)/rtl $(REFILL_DIR)/faulty_watch/
	sed -E -i -f tests/cases/refill_hold_after_reject.sed $(REFILL_DIR)/faulty_watch/rtl/kd_overhead_stage.sv
	@if cmp -s $(REFILL_DIR)/rtl/kd_overhead_stage.sv $(REFILL_DIR)/faulty_watch/rtl/kd_overhead_stage.sv; then \
		echo "refill_hold_after_reject.sed changed nothing"; exit 1; fi
	@$(call REFILL_WATCH_RUN,$(patsubst $(REFILL_DIR)/%,$(REFILL_DIR)/faulty_watch/%,$(REFILL_RTL)),kolyma_dba_tb) \
		+test=reoffer +period_ns=8 +preset_contracts > $(REFILL_DIR)/faulty_watch/bench/reoffer.log 2>&1; true
	$(call expect_failure,$(MAKE) --no-print-directory refill-watch-judge REFILL_WATCH_LOGS=$(REFILL_DIR)/faulty_watch/bench,$(REFILL_DIR)/checks/faults/refill_watch.txt,REFILL WATCH)

refill-watch-judge:
	$(call refill_watch_judge,$(REFILL_WATCH_LOGS))
