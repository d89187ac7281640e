ifndef TOOLS_MK
include tools/tools.mk
endif

# RELEASE 1.4: THIRD FUNCTIONAL ECO, ON THE RELEASE 1.3 DATABASE
# The grant gaps, the refill hold and the ring reset change in a copy of the
# RTL and bench with all six patches applied.
FIX_DIR ?= build/fix
FIX_START ?= $(REFILL_ROUTED)
FIX_START_FINAL ?= $(REFILL_FINAL)
FIX_START_RUN ?= $(REFILL_RUN)
FIX_RTL_PATCH ?= eco/fix_rtl.patch
FIX_TB_PATCH ?= eco/fix_tb.patch

FIX_FLOW := $(FIX_DIR)/flow
FIX_FINAL := $(FIX_DIR)/final
FIX_ECO := $(FIX_FLOW)/15_fix_eco.odb
FIX_ROUTED := $(FIX_FLOW)/16_fix_fill.odb

FIX_SIGNOFF := signoff/kolyma_dba_fix.toml
FIX_RUN := build/signoff/kolyma_dba-fix
FIX_CHECK_DIR := $(FIX_DIR)/checks
FIX_RTL := $(patsubst rtl/%,$(FIX_DIR)/rtl/%,$(FLOW_RTL))
FIX_PATCHES = $(REFILL_PATCHES) $(FIX_RTL_PATCH) $(FIX_TB_PATCH)
# FIX_SRAM_ENV goes before every 1.4 synthesis and layout command, so that
# they read the kit's SRAM Liberty and hold A_DOUT to its 64 fF limit. The
# earlier releases keep the platform's copies that they were built with.
FIX_SRAM_ENV := SRAM_LIBERTY=kit
# The ECO stage repairs to 80 ps of setup margin in up to five rounds after
# routing, at a high price in area, and may buffer the start's nets on the
# paths that miss it; it repairs slew violators after routing as well as
# capacitance violators.
FIX_ENV = $(FIX_SRAM_ENV) ECO_NAME=fix ECO_MARGIN=0.08 ECO_ROUNDS=5 ECO_AREA_PER_PERIOD=100 ECO_PATH_NETS=1 \
	ECO_REPAIR_SLEW=1 FLOW_THREADS=$(FLOW_THREADS) FLOW_REPORTS=$(FIX_FLOW)/reports

.PHONY: fix-sources fix-bench fix-synth fix-plan fix fix-final fix-frozen fix-image fix-equivalence fix-density fix-report \
	fix-views fix-views-commit fix-check-views fix-check-views-fault fix-checks fix-check-faults fix-activ fix-activ-fault \
	fix-abstract fix-abstract-fault fix-taps fix-taps-fault fix-boundary fix-boundary-fault fix-tap-share fix-tap-share-fault \
	fix-floorplan-rules fix-floorplan-rules-fault fix-fill-timing fix-fill-timing-fault fix-start-timing fix-bench-8 \
	fix-four-state-bench fix-bench-fault fix-bench-mutant fix-review-maps fix-plan-equivalence

# PATCHED COPIES
$(FIX_DIR)/sources.sha: rtl/*.sv tb/*.sv $(FIX_PATCHES) FORCE
	@mkdir -p $(@D)
	@cat $(sort $(filter-out FORCE,$^)) | sha256sum > $@.new
	@if cmp -s $@.new $@ && [ -d $(FIX_DIR)/rtl ]; then rm $@.new; else mv $@.new $@; fi

$(FIX_DIR)/patched: $(FIX_DIR)/sources.sha
	rm -rf $(FIX_DIR)/rtl $(FIX_DIR)/tb
	cp -r rtl tb $(FIX_DIR)/
	for patch in $(FIX_PATCHES); do patch -s -p1 -d $(FIX_DIR) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(FIX_DIR)/design.json: design.json
	@mkdir -p $(@D)
	python3 -c "import json, sys; d = json.load(open('design.json')); \
		move = lambda f: f.replace('rtl/', '$(FIX_DIR)/rtl/', 1).replace('tb/', '$(FIX_DIR)/tb/', 1); \
		d['files'] = [move(f) for f in d['files']]; d['bench']['files'] = [move(f) for f in d['bench']['files']]; \
		d['model'] = move(d['model']); json.dump(d, open('$@', 'w'), indent=2)"

fix-sources: $(FIX_DIR)/patched $(FIX_DIR)/design.json

# PATCHED BENCH
fix-bench: fix-sources
	$(SIGNOFF_RUN) $(FIX_SIGNOFF) --only lock,design,bench --out $(FIX_DIR)/signoff/bench

# SYNTHESIS OF THE PATCHED RTL
$(FIX_DIR)/synth/$(FLOW_TOP).v: $(FIX_DIR)/patched tools/synth.tcl tools/tools.mk constraints/flow.sdc constraints/kolyma_dba.sdc
	@mkdir -p $(FIX_DIR)/synth
	$(FIX_SRAM_ENV) $(SYNTH_RUN) $(FLOW_TOP) $(TENANTS) $(FIX_DIR)/synth constraints/flow.sdc $(FIX_RTL) > $(FIX_DIR)/synth/log.txt 2>&1 \
		|| { tail -20 $(FIX_DIR)/synth/log.txt; rm -f $@; exit 1; }

fix-synth: $(FIX_DIR)/synth/$(FLOW_TOP).v

# RENAMED REGISTERS
# The sign of each grant gap moves from bit 16 to bit 17. The start's bit 16
# register takes the new name, so that only its next state changes.
FIX_RENAME := c4_limit_gap[16]=c4_limit_gap[17] c4_floor_gap[16]=c4_floor_gap[17]

$(FIX_DIR)/rename.tcl: $(FIX_START_FINAL)/$(FLOW_TOP).v $(FIX_START_FINAL)/$(FLOW_TOP).def eco/rename_registers.py
	@mkdir -p $(@D)
	python3 eco/rename_registers.py $(addprefix --pair ,$(FIX_RENAME)) \
		--netlist $(FIX_START_FINAL)/$(FLOW_TOP).v $(FIX_DIR)/start.v --def $(FIX_START_FINAL)/$(FLOW_TOP).def $(FIX_DIR)/start.def \
		--tcl $@.new
	mv $@.new $@

# PLAN
# The refill hold and each context's write-back request, walk step and
# retire condition take the new netlist's cones in the renamed release 1.3
# netlist, and so does every endpoint that then still differs on a set of
# signatures or that FIX_EXACT names (a file of endpoints, such as a proof
# may point at). The old wait count and the gates left without loads go, and
# the corrected netlist is checked at every endpoint and written for a proof
# before the layout. New names start with fix_.
FIX_EXACT ?=

# Where the start has several nets of a term that a new gate reads, the plan
# takes the one with the earliest arrival in the start's routed timing.
$(FIX_DIR)/start_arrivals.tsv: $(FIX_START) eco/arrivals.tcl $(ECO_EXTRACTION) flow/setup.tcl flow/extraction.tcl
	@mkdir -p $(FIX_DIR)/arrivals
	$(FIX_SRAM_ENV) FLOW_THREADS=$(FLOW_THREADS) FLOW_REPORTS=$(FIX_DIR)/arrivals FLOW_IN=$(FIX_START) FLOW_OUT=$@ \
		ECO_EXTRACTION=$(ECO_EXTRACTION) $(PNR_RUN) eco/arrivals.tcl > $(FIX_DIR)/arrivals/log.txt 2>&1 \
		|| { tail -20 $(FIX_DIR)/arrivals/log.txt; rm -f $@; exit 1; }

$(FIX_DIR)/plan.tcl: $(FIX_DIR)/synth/$(FLOW_TOP).v $(FIX_DIR)/rename.tcl eco/functional_eco.py eco/refill_plan.py eco/fix_plan.py \
		$(FIX_DIR)/start_arrivals.tsv $(FIX_EXACT)
	python3 eco/fix_plan.py merge --start $(FIX_DIR)/start.v --start-def $(FIX_DIR)/start.def --new $< \
		$(addprefix --liberty ,$(ECO_LIBERTY)) --arrivals $(FIX_DIR)/start_arrivals.tsv \
		--netlist $(FIX_DIR)/merged.v --tcl $(FIX_DIR)/merge.tcl \
		--places $(FIX_DIR)/merged.def > $(FIX_DIR)/plan.log 2>&1 || { cat $(FIX_DIR)/plan.log; exit 1; }
	python3 eco/fix_plan.py finish --start $(FIX_DIR)/merged.v --start-def $(FIX_DIR)/merged.def --merge-tcl $(FIX_DIR)/merge.tcl \
		--new $< $(addprefix --liberty ,$(ECO_LIBERTY)) --ignore-output 'scan_out*' \
		$(if $(FIX_EXACT),--exact $(FIX_EXACT)) --netlist $(FIX_DIR)/plan.v --tcl $@.new >> $(FIX_DIR)/plan.log 2>&1 \
		|| { cat $(FIX_DIR)/plan.log; exit 1; }
	@cat $(FIX_DIR)/plan.log
	mv $@.new $@

fix-plan: $(FIX_DIR)/plan.tcl

# LAYOUT
# Release 1.3's ECO and fill stages, under the name fix.
$(FIX_ECO): $(FIX_DIR)/plan.tcl $(FIX_DIR)/rename.tcl $(FIX_START) eco/refill_eco.tcl eco/scan_insert.tcl $(ECO_EXTRACTION) \
		$(FLOW_COMMON) flow/settings.tcl flow/extraction.tcl flow/scan.tcl
	@mkdir -p $(FIX_FLOW)/reports
	$(FIX_ENV) FLOW_IN=$(FIX_START) FLOW_OUT=$@ ECO_PLAN=$< ECO_RENAME=$(FIX_DIR)/rename.tcl ECO_EXTRACTION=$(ECO_EXTRACTION) \
		$(PNR_RUN) eco/refill_eco.tcl > $(FIX_FLOW)/15_fix_eco.log 2>&1 \
		|| { tail -20 $(FIX_FLOW)/15_fix_eco.log; rm -f $@; exit 1; }
	@head -14 $(FIX_FLOW)/reports/fix_eco.txt

$(FIX_ROUTED): $(FIX_ECO) eco/refill_fill.tcl flow/fill_rules.tcl flow/settings.tcl
	$(FIX_ENV) FLOW_IN=$< FLOW_OUT=$@ $(PNR_RUN) eco/refill_fill.tcl > $(FIX_FLOW)/16_fix_fill.log 2>&1 \
		|| { tail -20 $(FIX_FLOW)/16_fix_fill.log; rm -f $@; exit 1; }

fix: $(FIX_ROUTED)

FIX_SCAN_REPORT := $(FIX_FLOW)/reports/eco_scan.txt

$(FIX_SCAN_REPORT): $(FIX_ECO)
	@test -f $@ || { echo "no $@ from the ECO"; exit 1; }

# FINAL DEF, NETLIST AND GDS
$(FIX_FINAL)/$(FLOW_TOP).def: $(FIX_ROUTED) flow/write_def.tcl
	@mkdir -p $(@D)
	$(FIX_ENV) FLOW_IN=$< FLOW_OUT=$@ $(PNR_RUN) flow/write_def.tcl > $@.log 2>&1

$(FIX_FINAL)/$(FLOW_TOP).v: $(FIX_ROUTED) flow/write_netlist.tcl flow/settings.tcl
	@mkdir -p $(@D)
	$(FIX_ENV) FLOW_IN=$< FLOW_OUT=$@ $(PNR_RUN) flow/write_netlist.tcl > $@.log 2>&1

$(FIX_FINAL)/$(FLOW_TOP)_metal.gds: $(FIX_FINAL)/$(FLOW_TOP).def flow/merge_gds.py
	$(GDS_RUN) flow/merge_gds.py $< $@ > $@.log 2>&1 || { cat $@.log; rm -f $@; exit 1; }

$(FIX_FINAL)/$(FLOW_TOP).gds: $(FIX_FINAL)/$(FLOW_TOP)_metal.gds flow/frontend_fill.py
	$(GDS_RUN) flow/frontend_fill.py $< $@ > $@.log 2>&1 || { cat $@.log; rm -f $@; exit 1; }
	@cat $@.log

fix-final: $(FIX_FINAL)/$(FLOW_TOP).def $(FIX_FINAL)/$(FLOW_TOP).v $(FIX_FINAL)/$(FLOW_TOP).gds

# FROZEN EXCEPTIONS
fix-frozen: $(FIX_ECO) eco/frozen_except.py
	python3 eco/frozen_except.py $(FIX_FLOW)/reports/fix_frozen.txt $(FIX_SIGNOFF)

# PICTURE
# New cells in red, removed ones in blue, new and rerouted wires in orange.
$(FIX_FINAL)/$(FLOW_TOP)_fix.png: $(FIX_START_FINAL)/$(FLOW_TOP).def $(FIX_FINAL)/$(FLOW_TOP).def $(FIX_ECO) eco/eco_image.py
	python3 eco/eco_image.py $(FIX_START_FINAL)/$(FLOW_TOP).def $(FIX_FINAL)/$(FLOW_TOP).def $@ \
		$(addprefix --lef ,$(ECO_SRAM_LEFS)) --wires $(FIX_FLOW)/15_fix_eco.changes.tsv

fix-image: $(FIX_FINAL)/$(FLOW_TOP)_fix.png

# EQUIVALENCE
# The patched RTL against its synthesis, and that netlist against the ECO's
# routed netlist.
FIX_EQ = $(MAKE) --no-print-directory $(ECO_PIN) EQ_DIR=$(FIX_DIR)/eq EQ_SYNTH=$(FIX_DIR)/synth/$(FLOW_TOP).v \
	EQ_STAGES=$(FIX_DIR)/synth/stages EQ_ROUTED=$(FIX_FINAL)/$(FLOW_TOP).v EQ_RTL="$(FIX_RTL)"

fix-equivalence: $(FIX_DIR)/synth/$(FLOW_TOP).v $(FIX_FINAL)/$(FLOW_TOP).v
	$(FIX_EQ) $(FIX_DIR)/eq/rtl.txt $(FIX_DIR)/eq/route.txt
	@cat $(FIX_DIR)/eq/rtl.txt $(FIX_DIR)/eq/route.txt
# ACTIV FILL BESIDE THE NEW CELLS
# No Activ fill shape of the 1.4 GDS may come within the fill's space of a
# cell that release 1.3 did not have. The bad input plants one over a new
# cell.
FIX_ACTIV = $(GDS_RUN) eco/activ_clear.py $(FIX_FINAL)/$(FLOW_TOP).gds $(FIX_START_FINAL)/$(FLOW_TOP).def \
	$(FIX_FINAL)/$(FLOW_TOP).def --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

fix-activ: $(FIX_FINAL)/$(FLOW_TOP).gds $(FIX_FINAL)/$(FLOW_TOP).def eco/activ_clear.py
	$(call run_check,$(FIX_ACTIV),$(FIX_CHECK_DIR)/activ.txt,Activ fill beside)

fix-activ-fault: $(FIX_FINAL)/$(FLOW_TOP).gds $(FIX_FINAL)/$(FLOW_TOP).def eco/activ_clear.py
	$(call expect_failure,$(FIX_ACTIV) --plant,$(FIX_CHECK_DIR)/faults/activ.txt,ACTIV CLEAR)

# DENSITY
# Global and window densities of each layer of the kit's density rules, on
# the release 1.3 GDS and on this one.
$(FIX_DIR)/density/before.txt: $(FIX_START_FINAL)/$(FLOW_TOP).gds flow/density.py
	@mkdir -p $(@D)
	FLOW_THREADS=$(FLOW_THREADS) $(GDS_RUN) flow/density.py $< $(@D)/before.json > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

$(FIX_DIR)/density/after.txt: $(FIX_FINAL)/$(FLOW_TOP).gds flow/density.py
	@mkdir -p $(@D)
	FLOW_THREADS=$(FLOW_THREADS) $(GDS_RUN) flow/density.py $< $(@D)/after.json > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

$(FIX_DIR)/density/change.txt: $(FIX_DIR)/density/before.txt $(FIX_DIR)/density/after.txt eco/density_change.py
	python3 eco/density_change.py $(FIX_DIR)/density/before.json $(FIX_DIR)/density/after.json > $@.new \
		|| { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

fix-density: $(FIX_DIR)/density/change.txt
	@cat $<

# TIMING WITH FILL
# The flow's extraction reads the fill and sign-off's does not. The release
# 1.3 database and this one are timed so in each mode at both corners, and
# this one may show no negative slack.
FIX_FILL_TIMING := $(FIX_CHECK_DIR)/fill/timing_correlation/flow
FIX_START_TIMING := $(FIX_DIR)/start/fill/timing_correlation/flow
FIX_TIMING = $(FIX_SRAM_ENV) $(MAKE) --no-print-directory $(ECO_PIN) CHECK_DIR=$(2)/fill CORRELATION_LAYOUT=$(1) \
	CORRELATION_SETTINGS=$(ECO_EXTRACTION) $(call CORRELATION_TIMING,$(2)/fill/timing_correlation/flow)

fix-fill-timing: $(FIX_ROUTED) scripts/fill_timing.py
	$(call FIX_TIMING,$(FIX_ROUTED),$(FIX_CHECK_DIR))
	$(call run_check,python3 scripts/fill_timing.py $(FIX_FILL_TIMING),$(FIX_CHECK_DIR)/fill_timing.txt,Timing with fill of)

fix-fill-timing-fault: scripts/fill_timing.py
	$(call expect_failure,python3 scripts/fill_timing.py tests/cases/fill_timing_negative,$(FIX_CHECK_DIR)/faults/fill_timing.txt,FILL TIMING)

fix-start-timing: $(FIX_START) scripts/fill_timing.py
	$(call FIX_TIMING,$(FIX_START),$(FIX_DIR)/start)
	$(call run_check,python3 scripts/fill_timing.py $(FIX_START_TIMING),$(FIX_DIR)/start/fill_timing.txt,Timing with fill of)

# WORST PATHS
# The five worst of each mode, setup at the slow corner and hold at the
# fast one, from the reports of the release 1.3 sign-off run and of this
# release's. The release 1.3 paths come from that release's sign-off run
# where it is in the build folder, else from a run of its timing checks
# alone, which a clean make signoff makes here.
FIX_START_TIMING_RUN := $(if $(wildcard $(FIX_START_RUN)/timing),$(FIX_START_RUN),$(BUILD)/signoff/fix-start-timing)

$(BUILD)/signoff/fix-start-timing/timing: $(REFILL_FINAL)/$(FLOW_TOP).def $(REFILL_FINAL)/$(FLOW_TOP).v $(REFILL_DIR)/patched \
		$(REFILL_DIR)/design.json
	signoff run $(REFILL_SIGNOFF) --only timing -j $(THREADS) --out $(@D) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	@tail -12 $(@D).log
	@test -d $@ || { echo "the timing run of release 1.3 left no timing folder"; exit 1; }

$(FIX_DIR)/start/worst_paths.txt: scripts/worst_paths.py $(FIX_START_TIMING_RUN)/timing
	@mkdir -p $(@D)
	python3 scripts/worst_paths.py $(FIX_START_TIMING_RUN) --label "sign-off run $(FIX_START_TIMING_RUN) (release 1.3)" > $@.new
	mv $@.new $@

$(FIX_CHECK_DIR)/worst_paths.txt: scripts/worst_paths.py FORCE
	@mkdir -p $(@D)
	python3 scripts/worst_paths.py $(FIX_RUN) --label "sign-off run $(FIX_RUN) (release 1.4)" > $@.new
	mv $@.new $@

# REPORT
# The ECO's edits with the flow's slacks before and after (no fill in
# either), the fill shapes removed and added, the densities, the timing with
# fill of both releases, and the worst paths of both sign-off runs.
FIX_REPORT := $(FIX_DIR)/fix_report.txt

fix-report: fix-density fix-start-timing fix-fill-timing $(FIX_DIR)/start/worst_paths.txt \
		$(FIX_CHECK_DIR)/worst_paths.txt
	{ echo "Fix ECO (release 1.4)"; echo; cat $(FIX_FLOW)/reports/fix_eco.txt; echo; \
	  echo "Start cells removed or moved"; cat $(FIX_FLOW)/reports/fix_frozen.txt; echo; \
	  echo "Longest new and rerouted nets (pins, um before, um after)"; head -20 $(FIX_FLOW)/reports/fix_nets.txt; echo; \
	  echo "Fill"; cat $(FIX_FLOW)/reports/fix_fill.txt; echo; \
	  cat $(FIX_DIR)/density/change.txt; echo; \
	  echo "Before (release 1.3)"; cat $(FIX_DIR)/start/fill_timing.txt; echo; \
	  echo "After (release 1.4)"; cat $(FIX_CHECK_DIR)/fill_timing.txt; echo; \
	  cat $(FIX_DIR)/start/worst_paths.txt; echo; cat $(FIX_CHECK_DIR)/worst_paths.txt; } > $(FIX_REPORT)
	@cat $(FIX_REPORT)

# HAND-OFF VIEWS OF RELEASE 1.4
# FLOW_ROUTED goes along with FLOW_FINAL, so that the flow's own rules for
# the final files read this database and not release 1.0's.
FIX_VIEWS = $(FIX_SRAM_ENV) $(MAKE) --no-print-directory $(ECO_PIN) VIEWS_DIR=$(FIX_DIR)/views VIEWS_DATABASE=$(FIX_ROUTED) \
	FLOW_FINAL=$(FIX_FINAL) FLOW_ROUTED=$(FIX_ROUTED) VIEWS_COMMITTED=views/1.4 \
	VIEWS_CHECK_DIR=$(FIX_CHECK_DIR)/views FLOW_SIGNOFF=$(FIX_SIGNOFF) VIEWS_TAP_WIDTH=$(INT_TAP_WIDTH)

fix-views: fix-final
	$(FIX_VIEWS) views

fix-views-commit: fix-final
	$(FIX_VIEWS) views-commit

fix-check-views: fix-views
	$(FIX_VIEWS) check-views

fix-check-views-fault: fix-views
	$(FIX_VIEWS) check-views-fault

# ABSTRACT, TAPS AND BOUNDARY
# The ECO changes no pin shape, tap, strap or outline, so the abstract must
# equal release 1.3's line for line, but for the antenna figures of
# ring_rst_n, which now also drives the ring reset synchronizer's data
# input. Each tap must reach the die edge, and every shape of the GDS must
# lie inside the die. Release 1.1's abstract and final files are the bad
# inputs.
FIX_FAULT_FINAL ?= $(ECO_FINAL)
FIX_LEF_BODY = awk '/^  PIN ring_rst_n/ { pin = 1 } /^  END ring_rst_n/ { pin = 0 } !(pin && /ANTENNA/)' $(1)
FIX_ABSTRACT = (echo "Abstract $(1) against views/1.3, less the antenna figures of ring_rst_n"; \
	mkdir -p $(FIX_CHECK_DIR); $(call FIX_LEF_BODY,views/1.3/$(FLOW_TOP).lef) > $(FIX_CHECK_DIR)/abstract_start.lef; \
	if $(call FIX_LEF_BODY,$(1)) | cmp -s - $(FIX_CHECK_DIR)/abstract_start.lef; then \
	echo "ABSTRACT PASS: equal to release 1.3's"; \
	else $(call FIX_LEF_BODY,$(1)) | diff - $(FIX_CHECK_DIR)/abstract_start.lef | head -20; \
	echo "ABSTRACT FAIL: differs from release 1.3's"; exit 1; fi)

fix-abstract: fix-views
	$(call run_check,$(call FIX_ABSTRACT,$(FIX_DIR)/views/$(FLOW_TOP).lef),$(FIX_CHECK_DIR)/abstract.txt,Abstract)

fix-abstract-fault:
	$(call expect_failure,$(call FIX_ABSTRACT,views/1.1/$(FLOW_TOP).lef),$(FIX_CHECK_DIR)/faults/abstract.txt,ABSTRACT)

fix-taps: fix-views scripts/tap_check.py
	$(call run_check,python3 scripts/tap_check.py $(FIX_DIR)/views/$(FLOW_TOP).lef,$(FIX_CHECK_DIR)/taps.txt,Supply taps of)

fix-taps-fault: scripts/tap_check.py
	$(call expect_failure,python3 scripts/tap_check.py views/1.1/$(FLOW_TOP).lef,$(FIX_CHECK_DIR)/faults/taps.txt,TAP CHECK)

fix-boundary: $(FIX_FINAL)/$(FLOW_TOP).gds $(FIX_FINAL)/$(FLOW_TOP).def scripts/boundary_check.py
	$(call run_check,$(GDS_RUN) scripts/boundary_check.py $(FIX_FINAL)/$(FLOW_TOP).gds $(FIX_FINAL)/$(FLOW_TOP).def,$(FIX_CHECK_DIR)/boundary.txt,Shapes of)

fix-boundary-fault: $(FIX_FAULT_FINAL)/$(FLOW_TOP).gds $(FIX_FAULT_FINAL)/$(FLOW_TOP).def scripts/boundary_check.py
	$(call expect_failure,$(GDS_RUN) scripts/boundary_check.py $(FIX_FAULT_FINAL)/$(FLOW_TOP).gds $(FIX_FAULT_FINAL)/$(FLOW_TOP).def,$(FIX_CHECK_DIR)/faults/boundary.txt,BOUNDARY CHECK)

# TAP SHARES
fix-tap-share: $(FIX_FINAL)/$(FLOW_TOP).def scripts/tap_share.py scripts/power_integrity.py
	$(call run_check,python3 scripts/tap_share.py $(FIX_RUN)/ir --def $< --config $(FIX_SIGNOFF),$(FIX_CHECK_DIR)/tap_share.txt,Tap share of)

fix-tap-share-fault: scripts/tap_share.py scripts/power_integrity.py
	python3 scripts/tap_share.py tests/cases/tap_share/good --def tests/cases/tap_share/layout.def --config tests/cases/tap_share/config.toml
	$(call expect_failure,python3 scripts/tap_share.py tests/cases/tap_share/starved --def tests/cases/tap_share/layout.def --config tests/cases/tap_share/config.toml,$(FIX_CHECK_DIR)/faults/tap_share.txt,TAP SHARE)

# FLOORPLAN RULES
# The rules run here rather than through the flow's target, whose DEF rule
# would pull in release 1.0.
FIX_RULES := $(FIX_FLOW)/reports/floorplan_rules.txt

$(FIX_RULES): $(FIX_FINAL)/$(FLOW_TOP).def scripts/floorplan_rules.tcl
	@mkdir -p $(@D)
	FLOW_IN=$< $(CHECK_RUN) scripts/floorplan_rules.tcl > $@.new 2>&1 || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	@cat $@

fix-floorplan-rules: $(FIX_RULES)

fix-floorplan-rules-fault: $(FIX_FINAL)/$(FLOW_TOP).def scripts/floorplan_rules.tcl tests/cases/floorplan_rules_faults.tcl
	@mkdir -p $(FIX_FLOW)/reports
	@if FLOW_IN=$< RULES_EDIT=tests/cases/floorplan_rules_faults.tcl $(CHECK_RUN) scripts/floorplan_rules.tcl \
		> $(FIX_FLOW)/reports/floorplan_rules_fault.txt 2>&1; then \
		cat $(FIX_FLOW)/reports/floorplan_rules_fault.txt; echo "floorplan rules passed on a bad input"; exit 1; fi
	@for rule in supply_inside clock_wires; do \
		grep "^FAIL $$rule:" $(FIX_FLOW)/reports/floorplan_rules_fault.txt || \
		{ tail -20 $(FIX_FLOW)/reports/floorplan_rules_fault.txt; echo "rule $$rule did not fail on the bad input"; exit 1; }; done
	@echo "floorplan rules: failed on the bad input, as they must"

# EIGHT TENANTS
# The review's map at TENANTS = 8 on the patched copy, which must close below
# CYCLE_BUDGET. Release 1.0's RTL is the bad input, as for release 1.1.
FIX_MAP_RUN = $(SIM_RUN) $(FOUR_STATE_SOURCES) $(FIX_RTL) $(FIX_DIR)/tb/kd_model.sv \
	$(FIX_DIR)/tb/kd_refill_map_tb.sv --top kd_refill_map_tb --seed 1

fix-bench-8: $(FIX_DIR)/patched
	$(call run_check,$(FIX_MAP_RUN),$(FIX_CHECK_DIR)/map_8.txt,FIGURE)
	@grep -q '^REFILL MAP PASS' $(FIX_CHECK_DIR)/map_8.txt

# THE PROJECT'S CHECKS ON THE 1.4 DATABASE
# The release's checks on this database, netlist, RTL and sign-off run, with
# the chain lengths of this ECO's scan report. The timing correlation reads
# the database before the fill. The fault cases are the release's less the
# floorplan rules', which runs on this DEF here.
FIX_CHECKS = $(FIX_SRAM_ENV) $(MAKE) --no-print-directory $(ECO_PIN) CHECK_DIR=$(FIX_CHECK_DIR) EM_RUN=$(FIX_RUN) \
	EM_LAYOUT=$(FIX_FINAL)/$(FLOW_TOP).def UTILIZATION_LAYOUT=$(FIX_FINAL)/$(FLOW_TOP).def \
	CLOCK_LAYOUT=$(FIX_ROUTED) SCAN_DATABASE=$(FIX_ROUTED) SCAN_REPORT=$(FIX_SCAN_REPORT) \
	FOUR_STATE_RTL="$(FIX_RTL)" CORRELATION_LAYOUT=$(FIX_ECO) CORRELATION_DEF=$(FIX_FINAL)/$(FLOW_TOP).def \
	CORRELATION_SETTINGS=$(ECO_EXTRACTION)

fix-checks: fix-final fix-sources
	status=0; \
	$(FIX_CHECKS) -k checks || status=1; \
	$(MAKE) --no-print-directory -k fix-floorplan-rules fix-reset-paths fix-sram-views fix-bench-8 || status=1; \
	$(MAKE) --no-print-directory -k fix-check-views fix-abstract fix-taps fix-boundary fix-activ \
		fix-tap-share || status=1; \
	$(MAKE) --no-print-directory -k fix-fill-timing fix-report fix-equivalence || status=1; \
	exit $$status

fix-check-faults: fix-final fix-sources
	status=0; \
	$(FIX_CHECKS) -k $(filter-out floorplan-rules-fault,$(CHECK_FAULTS)) || status=1; \
	$(MAKE) --no-print-directory -k fix-floorplan-rules-fault fix-reset-paths-fault fix-sram-views-fault eco-bench-8-fault \
		fix-bench-mutant || status=1; \
	$(MAKE) --no-print-directory -k fix-check-views-fault fix-abstract-fault fix-taps-fault fix-boundary-fault \
		fix-activ-fault fix-tap-share-fault fix-fill-timing-fault || status=1; \
	exit $$status

# FOUR-STATE BENCH OF THE 1.4 COPY
fix-four-state-bench: $(FIX_DIR)/patched
	$(call four_state_bench,$(FIX_DIR)/bench/four_state$(if $(BENCH_PRESET),,_unwritten),$(FIX_RTL),$(FIX_DIR)/tb)

# THE NEW BENCH STEPS ON RELEASE 1.3
# The 1.4 bench on the release 1.3 RTL must fail in both runs that hold the
# new steps: the large entitlements in fairness_poll and the runs among busy
# tenants in burst_continuation.
FIX_OLD_DIR := $(FIX_DIR)/on_1.3
FIX_OLD_RUN = $(SIM_RUN) $(FOUR_STATE_SOURCES) $(patsubst $(FIX_DIR)/%,$(FIX_OLD_DIR)/%,$(FIX_RTL)) \
	$(FIX_OLD_DIR)/tb/kd_model.sv $(FIX_OLD_DIR)/tb/kolyma_dba_tb.sv --top kolyma_dba_tb --seed 1 +test=$(1) \
	+period_ns=8 +preset_contracts

$(FIX_OLD_DIR)/patched: $(FIX_DIR)/sources.sha
	rm -rf $(FIX_OLD_DIR)
	@mkdir -p $(FIX_OLD_DIR)
	cp -r rtl tb $(FIX_OLD_DIR)/
	for patch in $(REFILL_PATCHES) $(FIX_TB_PATCH); do patch -s -p1 -d $(FIX_OLD_DIR) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# SIGN-OFF'S SURVIVING MUTANT IN THE CHANGED LOGIC
# Sign-off's draw on release 1.4 (runs 18h and 18i) left '!c4_floor_gap[17]'
# stuck at 0 in context 2's below_floor alive. The fairness_poll run must fail
# on a copy of the patched RTL with that mutation in context 2 alone, in its
# entitlement of 15 words under MIN_GRANT 16 for tenant 2.
FIX_MUTANT_DIR := $(FIX_DIR)/mutant_floor
FIX_MUTANT_RUN = $(SIM_RUN) $(FOUR_STATE_SOURCES) $(patsubst $(FIX_DIR)/%,$(FIX_MUTANT_DIR)/%,$(FIX_RTL)) \
	$(FIX_DIR)/tb/kd_model.sv $(FIX_DIR)/tb/kolyma_dba_tb.sv --top kolyma_dba_tb --seed 1 +test=fairness_poll \
	+period_ns=8 +preset_contracts

$(FIX_MUTANT_DIR)/patched: $(FIX_DIR)/patched
	rm -rf $(FIX_MUTANT_DIR)
	@mkdir -p $(FIX_MUTANT_DIR)
	cp -r $(FIX_DIR)/rtl $(FIX_MUTANT_DIR)/
	sed -i -e 's/^  import kd_pkg::\*;$$/  import kd_pkg::*;\n#(parameter bit MUTANT = 1'"'"'b0)/' \
		-e 's/below_floor = !c4_floor_gap\[17\] \&\& /below_floor = (MUTANT ? 1'"'"'b0 : !c4_floor_gap[17]) \&\& /' \
		$(FIX_MUTANT_DIR)/rtl/kd_tenant_context.sv
	sed -i 's/^    kd_tenant_context u_ctx ($$/    kd_tenant_context #(.MUTANT(t == 2)) u_ctx (/' $(FIX_MUTANT_DIR)/rtl/kolyma_dba.sv
	@grep -q "below_floor = (MUTANT ? 1'b0 : " $(FIX_MUTANT_DIR)/rtl/kd_tenant_context.sv \
		&& grep -q "parameter bit MUTANT" $(FIX_MUTANT_DIR)/rtl/kd_tenant_context.sv \
		&& grep -q "kd_tenant_context #(.MUTANT(t == 2)) u_ctx" $(FIX_MUTANT_DIR)/rtl/kolyma_dba.sv \
		|| { echo "the mutation did not apply"; exit 1; }
	touch $@

fix-bench-mutant: $(FIX_MUTANT_DIR)/patched
	$(call expect_failure,$(FIX_MUTANT_RUN),$(FIX_CHECK_DIR)/faults/bench_floor_mutant.txt,BENCH)
	@grep -m 1 '^ERROR: .*: entitlement 15 .*tenant 2: ' $(FIX_CHECK_DIR)/faults/bench_floor_mutant.txt \
		|| { echo "fairness_poll failed, but not on tenant 2's entitlement under MIN_GRANT"; exit 1; }

fix-bench-fault: $(FIX_OLD_DIR)/patched
	$(call expect_failure,$(call FIX_OLD_RUN,fairness_poll),$(FIX_CHECK_DIR)/faults/bench_large_entitlement.txt,BENCH)
	@grep -m 1 '^ERROR: .*: entitlement ' $(FIX_CHECK_DIR)/faults/bench_large_entitlement.txt \
		|| { echo "fairness_poll failed, but not in its large entitlements"; exit 1; }
	$(call expect_failure,$(call FIX_OLD_RUN,burst_continuation),$(FIX_CHECK_DIR)/faults/bench_busy_runs.txt,BENCH)
	@grep -m 1 '^ERROR: .* came out in [0-9]* parts' $(FIX_CHECK_DIR)/faults/bench_busy_runs.txt \
		|| { echo "burst_continuation failed, but not on a split run"; exit 1; }

# REVIEW MAPS OF THE 1.4 COPY
# The maps of the review cases that release 1.3 still misses, as listed in
# the README.
fix-review-maps: $(FIX_DIR)/patched
	$(call review_maps,$(FIX_DIR)/bench/review_maps,$(FIX_RTL),$(FIX_DIR)/tb,$(REFILL_REVIEW_MAPS))

# PROOF OF THE PLAN
# The planned netlist against the patched RTL's synthesis, register by
# register, before any layout work.
fix-plan-equivalence: $(FIX_DIR)/plan.tcl $(FIX_DIR)/synth/$(FLOW_TOP).v
	$(MAKE) --no-print-directory $(ECO_PIN) EQ_DIR=$(FIX_DIR)/eq_plan EQ_SYNTH=$(FIX_DIR)/synth/$(FLOW_TOP).v \
		EQ_STAGES=$(FIX_DIR)/synth/stages EQ_ROUTED=$(FIX_DIR)/plan.v EQ_RTL="$(FIX_RTL)" \
		$(FIX_DIR)/eq_plan/route.txt
	@cat $(FIX_DIR)/eq_plan/route.txt
