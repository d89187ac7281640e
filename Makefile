# Kolyma-DBA build: function checks, synthesis, layout and sign-off.

TOP      := kolyma_dba
BUILD    := build
CONFIG   := signoff/$(TOP).toml
THREADS  ?= 8

.PHONY: all ci bench mutants coverage signoff release signoff-1.4 release-1.4 signoff-1.3 release-1.3 signoff-1.2 release-1.2 signoff-1.1 release-1.1 signoff-1.0 clean

all: ci

# FUNCTION
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(CONFIG) --only coverage --out $(BUILD)/signoff/coverage

# SYNTHESIS AND LAYOUT (tool command lines live in tools/)
include tools/tools.mk
include flow/flow.mk
include tools/equivalence.mk
include scripts/checks.mk
include flow/views.mk
include tests/formal/proofs.mk
include eco/eco.mk
include eco/integration.mk
include eco/refill.mk
include eco/fix.mk
include eco/fix_checks.mk
include eco/idle.mk
include eco/idle_watch.mk
include scripts/bench.mk

# CONTINUOUS INTEGRATION
# The equivalence check is made in a second make run, so that it finds the
# routed netlist that this run writes and proves it too. The benches of the
# release 1.1, 1.3, 1.4 and 1.5 copies run beside the released one, with the
# 1.1 eight-tenant map, the 1.3 forced close and refill watch, the fault
# cases that the 1.3 checks must fail, the 1.4 bench's new steps on the 1.3
# RTL, the SRAM views that the 1.4 and 1.5 stages read, the 1.5 bench's
# new step on the 1.4 RTL, and the idle watch on the 1.5 copy.
ci: bench mutants coverage final early floorplan-rules eco-bench eco-bench-8 eco-bench-8-fault \
	refill-bench refill-forced-close refill-forced-close-fault refill-read-on-fault refill-review-maps-fault \
	refill-watch refill-watch-fault fix-bench fix-bench-fault fix-bench-mutant fix-sram-views fix-sram-views-fault \
	idle-bench idle-bench-fault idle-bench-mutant idle-sram-views idle-watch idle-watch-fault
	$(MAKE) equivalence

# SIGN-OFF
# Release 1.5 is the fourth functional ECO, on the release 1.4 database.
# Release 1.4 is the third, on release 1.3, which is the second functional
# ECO on the release 1.2 database, the integration ECO on release 1.1,
# itself the functional ECO on release 1.0. signoff rebuilds release 1.0,
# applies the five ECOs and signs off the result with the 1.5
# configuration, whose frozen start is the release 1.4 final DEF.
# signoff-1.4 down to signoff-1.0 sign off the earlier databases with their
# own.
# The project's own checks run after the command, on its parasitics and
# currents, even when the command fails; the target fails if either does.
# RECORD=--record writes the run's figures to runs/signoff.csv.
signoff: idle-sources idle-final idle-views
	status=0; signoff run $(IDLE_SIGNOFF) -j $(THREADS) $(RECORD) --out $(IDLE_RUN) || status=1; \
	$(MAKE) idle-checks idle-check-faults || status=1; \
	exit $$status

release: idle-sources idle-final idle-views
	signoff run $(IDLE_SIGNOFF) --release -j $(THREADS) --out $(BUILD)/signoff/release

signoff-1.4: fix-sources fix-final fix-views
	status=0; signoff run $(FIX_SIGNOFF) -j $(THREADS) $(RECORD) --out $(FIX_RUN) || status=1; \
	$(MAKE) fix-checks fix-check-faults || status=1; \
	exit $$status

release-1.4: fix-sources fix-final fix-views
	signoff run $(FIX_SIGNOFF) --release -j $(THREADS) --out $(BUILD)/signoff/release-1.4

signoff-1.3: refill-sources refill-final refill-views
	status=0; signoff run $(REFILL_SIGNOFF) -j $(THREADS) $(RECORD) --out $(REFILL_RUN) || status=1; \
	$(MAKE) refill-checks refill-check-faults || status=1; \
	exit $$status

release-1.3: refill-sources refill-final refill-views
	signoff run $(REFILL_SIGNOFF) --release -j $(THREADS) --out $(BUILD)/signoff/release-1.3

signoff-1.2: eco-sources eco-final integration-final integration-views
	status=0; signoff run $(INT_SIGNOFF) -j $(THREADS) $(RECORD) --out $(INT_RUN) || status=1; \
	$(MAKE) integration-checks integration-check-faults || status=1; \
	exit $$status

release-1.2: eco-sources eco-final integration-final integration-views
	signoff run $(INT_SIGNOFF) --release -j $(THREADS) --out $(BUILD)/signoff/release-1.2

signoff-1.1: eco-sources eco-final eco-views
	status=0; signoff run $(ECO_SIGNOFF) -j $(THREADS) $(RECORD) --out $(ECO_RUN) || status=1; \
	$(MAKE) eco-checks eco-check-faults || status=1; \
	exit $$status

release-1.1: eco-sources eco-final eco-views
	signoff run $(ECO_SIGNOFF) --release -j $(THREADS) --out $(BUILD)/signoff/release-1.1

signoff-1.0: final views
	status=0; signoff run $(CONFIG) -j $(THREADS) $(RECORD) --out $(BUILD)/signoff/$(TOP) || status=1; \
	$(MAKE) checks check-faults EM_RUN=$(BUILD)/signoff/$(TOP) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/signoff $(BUILD)/views $(BUILD)/eco $(BUILD)/integration $(BUILD)/refill $(BUILD)/fix $(BUILD)/idle
