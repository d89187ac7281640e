# MUTANT EQUIVALENCE PROOFS
# Each case is a renamed copy of rtl/ under build/formal/rtl/<case>, with one
# mutation applied by sed, proved against the original by a miter in tests/formal.
FORMAL_BUILD := build/formal
FORMAL_SOURCES := $(wildcard rtl/*.sv)
FORMAL_SBY ?= tests/formal
MUTANT_RENAME := -e 's/\b(kd_[a-z0-9_]+)\b/\1_mutant/g' -e 's/\bkd_pkg_mutant\b/kd_pkg/g'

.PHONY: mutant-proofs mutant-proofs-fault

# Survivors
MUTANT_SED_ring_ack_reset := -e '/^      ring_ack <= 1.b0;$$/d' \
  -e 's/^      ring_ack <= ring_sees_core_down;$$//' \
  -e 's/^  assign ring_clear = /  always_ff @(posedge ring_clock) ring_ack <= ring_sees_core_down;\n\n&/'

# The inversion is added as a parameter of the synchronizer, set only on the
# read pointer synchronizer of the response FIFO.
MUTANT_SYNC_INVERT := -e 's/^  parameter int STAGES = 2$$/  parameter int STAGES = 2,\n  parameter logic [WIDTH-1:0] INVERT = '"'"'0/' \
  -e 's/sync_stage\[s\] <= sync_stage\[s-1\];/sync_stage[s] <= sync_stage[s-1] ^ (s == 1 ? INVERT : '"'"'0);/' \
  -e 's/^  parameter int DEPTH = 4  \/\/ power of two$$/  parameter int DEPTH = 4,  \/\/ power of two\n  parameter int READ_INVERT = 0/' \
  -e 's/^  \) u_read_gray_sync \($$/    , .INVERT (POINTER_BITS'"'"'(READ_INVERT))\n&/'

MUTANT_SED_response_sync_bit1 := $(MUTANT_SYNC_INVERT) -e 's/^    \.DEPTH \(2\)$$/&,\n    .READ_INVERT (2)/'

MUTANT_SED_reoffer_load := -e 's/^  assign second_offer = second_valid && !second_final && /  assign second_offer = !second_final \&\& /'

MUTANT_SED_slot_write := -e 's/^        slot_write\[alloc_slot\] <= 1.b0;$$/&\n        slot_write[2] <= 1'"'"'b0;/'

# Stuck at 0 where armed is read, as sign-off draws it in one contract SRAM collar
MUTANT_SED_mbist_armed := -e 's/^      if \(mbist_enable && !armed\) begin$$/      if (mbist_enable \&\& !1'"'"'b0) begin/'

# Fault cases, each a mutation of the same signal that is not equivalent
MUTANT_SED_ring_ack_stuck := -e 's/^      ring_ack <= ring_sees_core_down;$$/      ring_ack <= 1'"'"'b0;/'

# Read pointer bit 0 is no fault case, because it matters only with two words
# in flight. The read side pops whenever it sees a word, so an inverted write
# pointer bit shows soon after reset.
MUTANT_SED_response_write_bit0 := $(MUTANT_SYNC_INVERT) \
  -e 's/  parameter int READ_INVERT = 0$$/&,\n  parameter int WRITE_INVERT = 0/' \
  -e 's/^  \) u_write_gray_sync \($$/    , .INVERT (POINTER_BITS'"'"'(WRITE_INVERT))\n&/' \
  -e 's/^    \.DEPTH \(2\)$$/&,\n    .WRITE_INVERT (1)/'

MUTANT_SED_reoffer_none := -e 's/^  assign second_offer = second_valid && !second_final && /  assign second_offer = 1'"'"'b0 \&\& !second_final \&\& /'

MUTANT_SED_arbiter_revise_drop := -e 's/^      revise\[t\] = map_open && reoffer_valid\[t\];$$/      revise[t] = map_open \&\& (reoffer_valid[t] || reoffer_drop[t]);/'

# The clear is placed after the outcome updates, so it also wins over an
# outcome for slot 2 in the same cycle and loses that slot's write-back.
MUTANT_SED_slot_write_late := -e 's/^        slot_busy\[retire_slot\] <= 1.b0;$$/&\n      end\n      if (walk_emit) begin\n        slot_write[2] <= 1'"'"'b0;/'

# Mutated copies
# Every file gets the case's sed, and the copy must differ from a plain renamed
# one, so a sed that no longer matches the RTL fails here rather than proving
# the original against itself.
$(FORMAL_BUILD)/rtl/%/done: $(FORMAL_SOURCES) tests/formal/proofs.mk
	rm -rf $(@D)
	mkdir -p $(@D)/plain
	for source in $(FORMAL_SOURCES); do \
	  name=$$(basename $$source .sv)_mutant.sv; \
	  sed -E $(MUTANT_RENAME) $$source > $(@D)/plain/$$name || exit 1; \
	  sed -E $(MUTANT_SED_$*) $(@D)/plain/$$name > $(@D)/$$name || exit 1; \
	done
	! diff -r -x plain -x mutation.diff $(@D)/plain $(@D) > $(@D)/mutation.diff
	touch $@

# PROOF RUNS
# One sby job at a time, each at most two solver processes. A proof that fails,
# times out or is left undecided fails the target. reoffer_load shows that the mutated context differs
# only in a re-offer bus that its valid does not qualify. reoffer_arbiter has no
# mutant of its own: it shows that the arbiter ignores such a bus, which
# completes that case. slot_order has no mutant either: it shows on the original
# context that slot 2 never waits resolved with a write-back at an allocation,
# which slot_write assumes. slot_order in turn assumes that a tenant's outcomes
# resolve its slots in table order. That order is not proved on the arbiter.
# mbist_clean has no mutant: it shows on the original BIST controller and a
# contract SRAM wrapper, with a fault-free macro and any inputs, that no BIST
# compare ever differs. mbist_armed assumes that and shows the collar whose
# armed flag reads 0 equal to the original. A failing macro tells them apart,
# which is left to the MBIST fault check.
# response_single has no mutant: it shows on the original ring node and
# registers that a response which may be pushed finds the response FIFO empty
# as the core side sees it. response_sync assumes that on the same inputs and
# shows the copy with the inverted read pointer bit equal to the original.
MUTANT_PROOFS := ring_ack_reset reoffer_load reoffer_arbiter slot_order slot_write mbist_clean mbist_armed \
  response_single response_sync
MUTANT_PROOF_CASES := ring_ack_reset reoffer_load response_sync_bit1 slot_write mbist_armed

# Clauses of the handshake model that response_single asserts
$(FORMAL_BUILD)/response_handshake.svh: tests/formal/response_handshake.py
	mkdir -p $(@D)
	python3 $< > $@.partial
	mv $@.partial $@

# Every harness with a fault task, and the fault cases they read
# mbist_clean's fault task reads the watched bit of its macro as 0, and
# mbist_armed's drops the assumption of a fault-free macro. response_single's
# drops the interface's clock ratio and least reset lengths and shows a second
# response pushed behind the first.
MUTANT_FAULT_RUNS := ring_ack_reset reoffer_arbiter reoffer_load response_sync response_single slot_order slot_write mbist_clean mbist_armed
MUTANT_FAULT_CASES := ring_ack_stuck arbiter_revise_drop reoffer_none response_write_bit0 slot_write_late mbist_armed

mutant-proofs: $(MUTANT_PROOF_CASES:%=$(FORMAL_BUILD)/rtl/%/done) $(FORMAL_BUILD)/response_handshake.svh
	status=0; \
	for proof in $(MUTANT_PROOFS); do \
	  sby -f -d $(FORMAL_BUILD)/$${proof}_proof $(FORMAL_SBY)/$$proof.sby proof > $(FORMAL_BUILD)/$${proof}_proof.log 2>&1 \
	    && echo "pass  $$proof" || { echo "FAIL  $$proof (see $(FORMAL_BUILD)/$${proof}_proof.log)"; status=1; }; \
	done; \
	exit $$status

mutant-proofs-fault: $(MUTANT_FAULT_CASES:%=$(FORMAL_BUILD)/rtl/%/done) $(FORMAL_BUILD)/response_handshake.svh
	status=0; \
	for proof in $(MUTANT_FAULT_RUNS); do \
	  sby -f -d $(FORMAL_BUILD)/$${proof}_fault $(FORMAL_SBY)/$$proof.sby fault > $(FORMAL_BUILD)/$${proof}_fault.log 2>&1 \
	    && grep -q 'DONE (FAIL' $(FORMAL_BUILD)/$${proof}_fault.log \
	    && echo "pass  $$proof fault case gives a counterexample" \
	    || { echo "FAIL  $$proof fault case (see $(FORMAL_BUILD)/$${proof}_fault.log)"; status=1; }; \
	done; \
	exit $$status
