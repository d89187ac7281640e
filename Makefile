# Kolyma-DBA build: function checks, synthesis, layout and sign-off.

TOP      := kolyma_dba
BUILD    := build
CONFIG   := signoff/$(TOP).toml
THREADS  ?= 8

.PHONY: all ci bench mutants coverage signoff clean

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

# CONTINUOUS INTEGRATION
# The equivalence check is made in a second make run, so that it finds the
# routed netlist that this run writes and proves it too.
ci: bench mutants coverage final early floorplan-rules
	$(MAKE) equivalence

# SIGN-OFF
# The project's own checks run after the command, on its parasitics and
# currents, even when the command fails; the target fails if either does.
# RECORD=--record writes the run's figures to runs/signoff.csv.
signoff: final views
	status=0; signoff run $(CONFIG) -j $(THREADS) $(RECORD) --out $(BUILD)/signoff/$(TOP) || status=1; \
	$(MAKE) checks check-faults EM_RUN=$(BUILD)/signoff/$(TOP) || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/synth $(BUILD)/flow $(BUILD)/signoff $(BUILD)/views
