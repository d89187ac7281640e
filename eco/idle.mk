ifndef TOOLS_MK
include tools/tools.mk
endif

# RELEASE 1.5: FOURTH FUNCTIONAL ECO, ON THE RELEASE 1.4 DATABASE
# The gap behind a candidate earns wait cycles in a copy of the RTL and bench
# with all eight patches applied.
IDLE_DIR ?= build/idle
IDLE_START ?= $(FIX_ROUTED)
IDLE_START_FINAL ?= $(FIX_FINAL)
IDLE_START_RUN ?= $(FIX_RUN)
IDLE_RTL_PATCH ?= eco/idle_rtl.patch
IDLE_TB_PATCH ?= eco/idle_tb.patch
IDLE_WATCH_PATCH ?= eco/idle_watch.patch

IDLE_FLOW := $(IDLE_DIR)/flow
IDLE_FINAL := $(IDLE_DIR)/final
IDLE_ECO := $(IDLE_FLOW)/15_idle_eco.odb
IDLE_ROUTED := $(IDLE_FLOW)/16_idle_fill.odb

IDLE_SIGNOFF := signoff/kolyma_dba_idle.toml
IDLE_RUN := build/signoff/kolyma_dba-idle
IDLE_CHECK_DIR := $(IDLE_DIR)/checks
IDLE_RTL := $(patsubst rtl/%,$(IDLE_DIR)/rtl/%,$(FLOW_RTL))
IDLE_PATCHES = $(FIX_PATCHES) $(IDLE_RTL_PATCH) $(IDLE_TB_PATCH) $(IDLE_WATCH_PATCH)
# The 1.5 stages read the kit's SRAM views and repair as the 1.4 ECO stage
# does.
IDLE_ENV = $(FIX_SRAM_ENV) ECO_NAME=idle ECO_MARGIN=0.08 ECO_ROUNDS=5 ECO_AREA_PER_PERIOD=100 ECO_PATH_NETS=1 \
	ECO_REPAIR_SLEW=1 FLOW_THREADS=$(FLOW_THREADS) FLOW_REPORTS=$(IDLE_FLOW)/reports

.PHONY: idle-sources idle-bench idle-synth idle-plan idle idle-final idle-frozen idle-image idle-equivalence idle-density idle-report \
	idle-views idle-views-commit idle-check-views idle-check-views-fault idle-checks idle-check-faults idle-activ idle-activ-fault \
	idle-abstract idle-abstract-fault idle-taps idle-taps-fault idle-boundary idle-boundary-fault idle-tap-share idle-tap-share-fault \
	idle-floorplan-rules idle-floorplan-rules-fault idle-fill-timing idle-fill-timing-fault idle-start-timing idle-bench-8 \
	idle-four-state-bench idle-bench-fault idle-review-maps idle-plan-equivalence \
	idle-sram-views idle-reset-paths idle-bench-mutant

# PATCHED COPIES
$(IDLE_DIR)/sources.sha: rtl/*.sv tb/*.sv $(IDLE_PATCHES) FORCE
	@mkdir -p $(@D)
	@cat $(sort $(filter-out FORCE,$^)) | sha256sum > $@.new
	@if cmp -s $@.new $@ && [ -d $(IDLE_DIR)/rtl ]; then rm $@.new; else mv $@.new $@; fi

$(IDLE_DIR)/patched: $(IDLE_DIR)/sources.sha
	rm -rf $(IDLE_DIR)/rtl $(IDLE_DIR)/tb
	cp -r rtl tb $(IDLE_DIR)/
	for patch in $(IDLE_PATCHES); do patch -s -p1 -d $(IDLE_DIR) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(IDLE_DIR)/design.json: design.json
	@mkdir -p $(@D)
	python3 -c "import json, sys; d = json.load(open('design.json')); \
		move = lambda f: f.replace('rtl/', '$(IDLE_DIR)/rtl/', 1).replace('tb/', '$(IDLE_DIR)/tb/', 1); \
		d['files'] = [move(f) for f in d['files']]; d['bench']['files'] = [move(f) for f in d['bench']['files']]; \
		d['model'] = move(d['model']); json.dump(d, open('$@', 'w'), indent=2)"

idle-sources: $(IDLE_DIR)/patched $(IDLE_DIR)/design.json

# PATCHED BENCH
idle-bench: idle-sources
	$(SIGNOFF_RUN) $(IDLE_SIGNOFF) --only lock,design,bench --out $(IDLE_DIR)/signoff/bench

# SYNTHESIS OF THE PATCHED RTL
# Synthesis follows the patched RTL's content, so that a bench change does
# not start the layout again.
$(IDLE_DIR)/rtl.sha: $(IDLE_DIR)/patched
	@cat $(IDLE_RTL) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(IDLE_DIR)/synth/$(FLOW_TOP).v: $(IDLE_DIR)/rtl.sha tools/synth.tcl tools/tools.mk constraints/flow.sdc constraints/kolyma_dba.sdc
	@mkdir -p $(IDLE_DIR)/synth
	$(FIX_SRAM_ENV) $(SYNTH_RUN) $(FLOW_TOP) $(TENANTS) $(IDLE_DIR)/synth constraints/flow.sdc $(IDLE_RTL) > $(IDLE_DIR)/synth/log.txt 2>&1 \
		|| { tail -20 $(IDLE_DIR)/synth/log.txt; rm -f $@; exit 1; }

idle-synth: $(IDLE_DIR)/synth/$(FLOW_TOP).v

# PLAN
# The new registers of each context join the start on clock leaves and reset
# nets with room under the fanout limit, and every endpoint that differs from
# the new netlist on a set of signatures takes the new netlist's cone. A start
# net that equals a gate of the cone is read in its place within 500 um, so
# that the lookup and C4 terms of the new functions are not copied. The
# corrected netlist is checked at every endpoint and written for a proof
# before the layout. New names start with idle_.
$(IDLE_DIR)/plan.tcl: $(IDLE_DIR)/synth/$(FLOW_TOP).v $(IDLE_START_FINAL)/$(FLOW_TOP).v $(IDLE_START_FINAL)/$(FLOW_TOP).def \
		eco/functional_eco.py eco/refill_plan.py eco/fix_plan.py eco/idle_plan.py
	python3 eco/idle_plan.py --start $(IDLE_START_FINAL)/$(FLOW_TOP).v --start-def $(IDLE_START_FINAL)/$(FLOW_TOP).def \
		--new $< $(addprefix --liberty ,$(ECO_LIBERTY)) --ignore-output 'scan_out*' --reach 500 \
		--netlist $(IDLE_DIR)/plan.v --tcl $@.new > $(IDLE_DIR)/plan.log 2>&1 || { cat $(IDLE_DIR)/plan.log; exit 1; }
	@cat $(IDLE_DIR)/plan.log
	mv $@.new $@

idle-plan: $(IDLE_DIR)/plan.tcl

# LAYOUT
# Release 1.3's ECO and fill stages, under the name idle.
$(IDLE_ECO): $(IDLE_DIR)/plan.tcl $(IDLE_START) eco/refill_eco.tcl eco/scan_insert.tcl $(ECO_EXTRACTION) \
		$(FLOW_COMMON) flow/settings.tcl flow/extraction.tcl flow/scan.tcl
	@mkdir -p $(IDLE_FLOW)/reports
	$(IDLE_ENV) FLOW_IN=$(IDLE_START) FLOW_OUT=$@ ECO_PLAN=$< ECO_EXTRACTION=$(ECO_EXTRACTION) \
		$(PNR_RUN) eco/refill_eco.tcl > $(IDLE_FLOW)/15_idle_eco.log 2>&1 \
		|| { tail -20 $(IDLE_FLOW)/15_idle_eco.log; rm -f $@; exit 1; }
	@head -14 $(IDLE_FLOW)/reports/idle_eco.txt

$(IDLE_ROUTED): $(IDLE_ECO) eco/refill_fill.tcl flow/fill_rules.tcl flow/settings.tcl
	$(IDLE_ENV) FLOW_IN=$< FLOW_OUT=$@ $(PNR_RUN) eco/refill_fill.tcl > $(IDLE_FLOW)/16_idle_fill.log 2>&1 \
		|| { tail -20 $(IDLE_FLOW)/16_idle_fill.log; rm -f $@; exit 1; }

idle: $(IDLE_ROUTED)

IDLE_SCAN_REPORT := $(IDLE_FLOW)/reports/eco_scan.txt

$(IDLE_SCAN_REPORT): $(IDLE_ECO)
	@test -f $@ || { echo "no $@ from the ECO"; exit 1; }

# FINAL DEF, NETLIST AND GDS
$(IDLE_FINAL)/$(FLOW_TOP).def: $(IDLE_ROUTED) flow/write_def.tcl
	@mkdir -p $(@D)
	$(IDLE_ENV) FLOW_IN=$< FLOW_OUT=$@ $(PNR_RUN) flow/write_def.tcl > $@.log 2>&1

$(IDLE_FINAL)/$(FLOW_TOP).v: $(IDLE_ROUTED) flow/write_netlist.tcl flow/settings.tcl
	@mkdir -p $(@D)
	$(IDLE_ENV) FLOW_IN=$< FLOW_OUT=$@ $(PNR_RUN) flow/write_netlist.tcl > $@.log 2>&1

$(IDLE_FINAL)/$(FLOW_TOP)_metal.gds: $(IDLE_FINAL)/$(FLOW_TOP).def flow/merge_gds.py
	$(GDS_RUN) flow/merge_gds.py $< $@ > $@.log 2>&1 || { cat $@.log; rm -f $@; exit 1; }

$(IDLE_FINAL)/$(FLOW_TOP).gds: $(IDLE_FINAL)/$(FLOW_TOP)_metal.gds flow/frontend_fill.py
	$(GDS_RUN) flow/frontend_fill.py $< $@ > $@.log 2>&1 || { cat $@.log; rm -f $@; exit 1; }
	@cat $@.log

idle-final: $(IDLE_FINAL)/$(FLOW_TOP).def $(IDLE_FINAL)/$(FLOW_TOP).v $(IDLE_FINAL)/$(FLOW_TOP).gds

# FROZEN EXCEPTIONS
idle-frozen: $(IDLE_ECO) eco/frozen_except.py
	python3 eco/frozen_except.py $(IDLE_FLOW)/reports/idle_frozen.txt $(IDLE_SIGNOFF)

# PICTURE
# New cells in red, removed ones in blue, new and rerouted wires in orange.
$(IDLE_FINAL)/$(FLOW_TOP)_idle.png: $(IDLE_START_FINAL)/$(FLOW_TOP).def $(IDLE_FINAL)/$(FLOW_TOP).def $(IDLE_ECO) eco/eco_image.py
	python3 eco/eco_image.py $(IDLE_START_FINAL)/$(FLOW_TOP).def $(IDLE_FINAL)/$(FLOW_TOP).def $@ \
		$(addprefix --lef ,$(ECO_SRAM_LEFS)) --wires $(IDLE_FLOW)/15_idle_eco.changes.tsv

idle-image: $(IDLE_FINAL)/$(FLOW_TOP)_idle.png

# EQUIVALENCE
# The patched RTL against its synthesis, and that netlist against the ECO's
# routed netlist.
IDLE_EQ = $(MAKE) --no-print-directory $(ECO_PIN) EQ_DIR=$(IDLE_DIR)/eq EQ_SYNTH=$(IDLE_DIR)/synth/$(FLOW_TOP).v \
	EQ_STAGES=$(IDLE_DIR)/synth/stages EQ_ROUTED=$(IDLE_FINAL)/$(FLOW_TOP).v EQ_RTL="$(IDLE_RTL)"

idle-equivalence: $(IDLE_DIR)/synth/$(FLOW_TOP).v $(IDLE_FINAL)/$(FLOW_TOP).v
	$(IDLE_EQ) $(IDLE_DIR)/eq/rtl.txt $(IDLE_DIR)/eq/route.txt
	@cat $(IDLE_DIR)/eq/rtl.txt $(IDLE_DIR)/eq/route.txt
# ACTIV FILL BESIDE THE NEW CELLS
# No Activ fill shape of the 1.5 GDS may come within the fill's space of a
# cell that release 1.4 did not have. The bad input plants one over a new
# cell.
IDLE_ACTIV = $(GDS_RUN) eco/activ_clear.py $(IDLE_FINAL)/$(FLOW_TOP).gds $(IDLE_START_FINAL)/$(FLOW_TOP).def \
	$(IDLE_FINAL)/$(FLOW_TOP).def --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

idle-activ: $(IDLE_FINAL)/$(FLOW_TOP).gds $(IDLE_FINAL)/$(FLOW_TOP).def eco/activ_clear.py
	$(call run_check,$(IDLE_ACTIV),$(IDLE_CHECK_DIR)/activ.txt,Activ fill beside)

idle-activ-fault: $(IDLE_FINAL)/$(FLOW_TOP).gds $(IDLE_FINAL)/$(FLOW_TOP).def eco/activ_clear.py
	$(call expect_failure,$(IDLE_ACTIV) --plant,$(IDLE_CHECK_DIR)/faults/activ.txt,ACTIV CLEAR)

# DENSITY
# Global and window densities of each layer of the kit's density rules, on
# the release 1.4 GDS and on this one.
$(IDLE_DIR)/density/before.txt: $(IDLE_START_FINAL)/$(FLOW_TOP).gds flow/density.py
	@mkdir -p $(@D)
	FLOW_THREADS=$(FLOW_THREADS) $(GDS_RUN) flow/density.py $< $(@D)/before.json > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

$(IDLE_DIR)/density/after.txt: $(IDLE_FINAL)/$(FLOW_TOP).gds flow/density.py
	@mkdir -p $(@D)
	FLOW_THREADS=$(FLOW_THREADS) $(GDS_RUN) flow/density.py $< $(@D)/after.json > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

$(IDLE_DIR)/density/change.txt: $(IDLE_DIR)/density/before.txt $(IDLE_DIR)/density/after.txt eco/density_change.py
	python3 eco/density_change.py $(IDLE_DIR)/density/before.json $(IDLE_DIR)/density/after.json > $@.new \
		|| { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

idle-density: $(IDLE_DIR)/density/change.txt
	@cat $<

# TIMING WITH FILL
# The flow's extraction reads the fill and sign-off's does not. The release
# 1.4 database and this one are timed so in each mode at both corners, and
# this one may show no negative slack.
IDLE_FILL_TIMING := $(IDLE_CHECK_DIR)/fill/timing_correlation/flow
IDLE_START_TIMING := $(IDLE_DIR)/start/fill/timing_correlation/flow
IDLE_TIMING = $(FIX_SRAM_ENV) $(MAKE) --no-print-directory $(ECO_PIN) CHECK_DIR=$(2)/fill CORRELATION_LAYOUT=$(1) \
	CORRELATION_SETTINGS=$(ECO_EXTRACTION) $(call CORRELATION_TIMING,$(2)/fill/timing_correlation/flow)

idle-fill-timing: $(IDLE_ROUTED) scripts/fill_timing.py
	$(call IDLE_TIMING,$(IDLE_ROUTED),$(IDLE_CHECK_DIR))
	$(call run_check,python3 scripts/fill_timing.py $(IDLE_FILL_TIMING),$(IDLE_CHECK_DIR)/fill_timing.txt,Timing with fill of)

idle-fill-timing-fault: scripts/fill_timing.py
	$(call expect_failure,python3 scripts/fill_timing.py tests/cases/fill_timing_negative,$(IDLE_CHECK_DIR)/faults/fill_timing.txt,FILL TIMING)

idle-start-timing: $(IDLE_START) scripts/fill_timing.py
	$(call IDLE_TIMING,$(IDLE_START),$(IDLE_DIR)/start)
	$(call run_check,python3 scripts/fill_timing.py $(IDLE_START_TIMING),$(IDLE_DIR)/start/fill_timing.txt,Timing with fill of)

# WORST PATHS
# The five worst of each mode, setup at the slow corner and hold at the
# fast one, from the reports of the release 1.4 sign-off run and of this
# release's. The release 1.4 paths come from that release's sign-off run
# where it is in the build folder, else from a run of its timing checks
# alone, which a clean make signoff makes here.
IDLE_START_TIMING_RUN := $(if $(wildcard $(IDLE_START_RUN)/timing),$(IDLE_START_RUN),$(BUILD)/signoff/idle-start-timing)

$(BUILD)/signoff/idle-start-timing/timing: $(FIX_FINAL)/$(FLOW_TOP).def $(FIX_FINAL)/$(FLOW_TOP).v $(FIX_DIR)/patched \
		$(FIX_DIR)/design.json
	signoff run $(FIX_SIGNOFF) --only timing -j $(THREADS) --out $(@D) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	@tail -12 $(@D).log
	@test -d $@ || { echo "the timing run of release 1.4 left no timing folder"; exit 1; }

$(IDLE_DIR)/start/worst_paths.txt: scripts/worst_paths.py $(IDLE_START_TIMING_RUN)/timing
	@mkdir -p $(@D)
	python3 scripts/worst_paths.py $(IDLE_START_TIMING_RUN) --label "sign-off run $(IDLE_START_TIMING_RUN) (release 1.4)" > $@.new
	mv $@.new $@

$(IDLE_CHECK_DIR)/worst_paths.txt: scripts/worst_paths.py FORCE
	@mkdir -p $(@D)
	python3 scripts/worst_paths.py $(IDLE_RUN) --label "sign-off run $(IDLE_RUN) (release 1.5)" > $@.new
	mv $@.new $@

# REPORT
# The ECO's edits with the flow's slacks before and after (no fill in
# either), the fill shapes removed and added, the densities, the timing with
# fill of both releases, and the worst paths of both sign-off runs.
IDLE_REPORT := $(IDLE_DIR)/idle_report.txt

idle-report: idle-density idle-start-timing idle-fill-timing $(IDLE_DIR)/start/worst_paths.txt \
		$(IDLE_CHECK_DIR)/worst_paths.txt
	{ echo "Idle ECO (release 1.5)"; echo; cat $(IDLE_FLOW)/reports/idle_eco.txt; echo; \
	  echo "Start cells removed or moved"; cat $(IDLE_FLOW)/reports/idle_frozen.txt; echo; \
	  echo "Longest new and rerouted nets (pins, um before, um after)"; head -20 $(IDLE_FLOW)/reports/idle_nets.txt; echo; \
	  echo "Fill"; cat $(IDLE_FLOW)/reports/idle_fill.txt; echo; \
	  cat $(IDLE_DIR)/density/change.txt; echo; \
	  echo "Before (release 1.4)"; cat $(IDLE_DIR)/start/fill_timing.txt; echo; \
	  echo "After (release 1.5)"; cat $(IDLE_CHECK_DIR)/fill_timing.txt; echo; \
	  cat $(IDLE_DIR)/start/worst_paths.txt; echo; cat $(IDLE_CHECK_DIR)/worst_paths.txt; } > $(IDLE_REPORT)
	@cat $(IDLE_REPORT)

# HAND-OFF VIEWS OF RELEASE 1.5
# FLOW_ROUTED goes along with FLOW_FINAL, so that the flow's own rules for
# the final files read this database and not release 1.0's.
IDLE_VIEWS = $(FIX_SRAM_ENV) $(MAKE) --no-print-directory $(ECO_PIN) VIEWS_DIR=$(IDLE_DIR)/views VIEWS_DATABASE=$(IDLE_ROUTED) \
	FLOW_FINAL=$(IDLE_FINAL) FLOW_ROUTED=$(IDLE_ROUTED) VIEWS_COMMITTED=views/1.5 \
	VIEWS_CHECK_DIR=$(IDLE_CHECK_DIR)/views FLOW_SIGNOFF=$(IDLE_SIGNOFF) VIEWS_TAP_WIDTH=$(INT_TAP_WIDTH)

idle-views: idle-final
	$(IDLE_VIEWS) views

idle-views-commit: idle-final
	$(IDLE_VIEWS) views-commit

idle-check-views: idle-views
	$(IDLE_VIEWS) check-views

idle-check-views-fault: idle-views
	$(IDLE_VIEWS) check-views-fault

# ABSTRACT, TAPS AND BOUNDARY
# The ECO changes no pin shape, tap, strap or outline, so the abstract must
# equal release 1.4's line for line. Each tap must reach the die edge, and
# every shape of the GDS must lie inside the die. Release 1.3's abstract and
# release 1.1's final files are the bad inputs.
IDLE_FAULT_FINAL ?= $(ECO_FINAL)
IDLE_ABSTRACT = (echo "Abstract $(1) against views/1.4"; \
	if cmp -s $(1) views/1.4/$(FLOW_TOP).lef; then echo "ABSTRACT PASS: equal to release 1.4's"; \
	else diff $(1) views/1.4/$(FLOW_TOP).lef | head -20; echo "ABSTRACT FAIL: differs from release 1.4's"; exit 1; fi)

idle-abstract: idle-views
	$(call run_check,$(call IDLE_ABSTRACT,$(IDLE_DIR)/views/$(FLOW_TOP).lef),$(IDLE_CHECK_DIR)/abstract.txt,Abstract)

idle-abstract-fault:
	$(call expect_failure,$(call IDLE_ABSTRACT,views/1.3/$(FLOW_TOP).lef),$(IDLE_CHECK_DIR)/faults/abstract.txt,ABSTRACT)

idle-taps: idle-views scripts/tap_check.py
	$(call run_check,python3 scripts/tap_check.py $(IDLE_DIR)/views/$(FLOW_TOP).lef,$(IDLE_CHECK_DIR)/taps.txt,Supply taps of)

idle-taps-fault: scripts/tap_check.py
	$(call expect_failure,python3 scripts/tap_check.py views/1.1/$(FLOW_TOP).lef,$(IDLE_CHECK_DIR)/faults/taps.txt,TAP CHECK)

idle-boundary: $(IDLE_FINAL)/$(FLOW_TOP).gds $(IDLE_FINAL)/$(FLOW_TOP).def scripts/boundary_check.py
	$(call run_check,$(GDS_RUN) scripts/boundary_check.py $(IDLE_FINAL)/$(FLOW_TOP).gds $(IDLE_FINAL)/$(FLOW_TOP).def,$(IDLE_CHECK_DIR)/boundary.txt,Shapes of)

idle-boundary-fault: $(IDLE_FAULT_FINAL)/$(FLOW_TOP).gds $(IDLE_FAULT_FINAL)/$(FLOW_TOP).def scripts/boundary_check.py
	$(call expect_failure,$(GDS_RUN) scripts/boundary_check.py $(IDLE_FAULT_FINAL)/$(FLOW_TOP).gds $(IDLE_FAULT_FINAL)/$(FLOW_TOP).def,$(IDLE_CHECK_DIR)/faults/boundary.txt,BOUNDARY CHECK)

# TAP SHARES
idle-tap-share: $(IDLE_FINAL)/$(FLOW_TOP).def scripts/tap_share.py scripts/power_integrity.py
	$(call run_check,python3 scripts/tap_share.py $(IDLE_RUN)/ir --def $< --config $(IDLE_SIGNOFF),$(IDLE_CHECK_DIR)/tap_share.txt,Tap share of)

idle-tap-share-fault: scripts/tap_share.py scripts/power_integrity.py
	python3 scripts/tap_share.py tests/cases/tap_share/good --def tests/cases/tap_share/layout.def --config tests/cases/tap_share/config.toml
	$(call expect_failure,python3 scripts/tap_share.py tests/cases/tap_share/starved --def tests/cases/tap_share/layout.def --config tests/cases/tap_share/config.toml,$(IDLE_CHECK_DIR)/faults/tap_share.txt,TAP SHARE)

# FLOORPLAN RULES
# The rules run here rather than through the flow's target, whose DEF rule
# would pull in release 1.0.
IDLE_RULES := $(IDLE_FLOW)/reports/floorplan_rules.txt

$(IDLE_RULES): $(IDLE_FINAL)/$(FLOW_TOP).def scripts/floorplan_rules.tcl
	@mkdir -p $(@D)
	FLOW_IN=$< $(CHECK_RUN) scripts/floorplan_rules.tcl > $@.new 2>&1 || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	@cat $@

idle-floorplan-rules: $(IDLE_RULES)

idle-floorplan-rules-fault: $(IDLE_FINAL)/$(FLOW_TOP).def scripts/floorplan_rules.tcl tests/cases/floorplan_rules_faults.tcl
	@mkdir -p $(IDLE_FLOW)/reports
	@if FLOW_IN=$< RULES_EDIT=tests/cases/floorplan_rules_faults.tcl $(CHECK_RUN) scripts/floorplan_rules.tcl \
		> $(IDLE_FLOW)/reports/floorplan_rules_fault.txt 2>&1; then \
		cat $(IDLE_FLOW)/reports/floorplan_rules_fault.txt; echo "floorplan rules passed on a bad input"; exit 1; fi
	@for rule in supply_inside clock_wires; do \
		grep "^FAIL $$rule:" $(IDLE_FLOW)/reports/floorplan_rules_fault.txt || \
		{ tail -20 $(IDLE_FLOW)/reports/floorplan_rules_fault.txt; echo "rule $$rule did not fail on the bad input"; exit 1; }; done
	@echo "floorplan rules: failed on the bad input, as they must"

# EIGHT TENANTS
# The review's map at TENANTS = 8 on the patched copy, which must close below
# CYCLE_BUDGET. Release 1.0's RTL is the bad input, as for release 1.1.
IDLE_MAP_RUN = $(SIM_RUN) $(FOUR_STATE_SOURCES) $(IDLE_RTL) $(IDLE_DIR)/tb/kd_model.sv \
	$(IDLE_DIR)/tb/kd_refill_map_tb.sv --top kd_refill_map_tb --seed 1

idle-bench-8: $(IDLE_DIR)/patched
	$(call run_check,$(IDLE_MAP_RUN),$(IDLE_CHECK_DIR)/map_8.txt,FIGURE)
	@grep -q '^REFILL MAP PASS' $(IDLE_CHECK_DIR)/map_8.txt

# THE PROJECT'S CHECKS ON THE 1.5 DATABASE
# The release's checks on this database, netlist, RTL and sign-off run, with
# the chain lengths of this ECO's scan report. The timing correlation reads
# the database before the fill. The fault cases are the release's less the
# floorplan rules', which runs on this DEF here.
IDLE_CHECKS = $(FIX_SRAM_ENV) $(MAKE) --no-print-directory $(ECO_PIN) CHECK_DIR=$(IDLE_CHECK_DIR) EM_RUN=$(IDLE_RUN) \
	EM_LAYOUT=$(IDLE_FINAL)/$(FLOW_TOP).def UTILIZATION_LAYOUT=$(IDLE_FINAL)/$(FLOW_TOP).def \
	CLOCK_LAYOUT=$(IDLE_ROUTED) SCAN_DATABASE=$(IDLE_ROUTED) SCAN_REPORT=$(IDLE_SCAN_REPORT) \
	FOUR_STATE_RTL="$(IDLE_RTL)" CORRELATION_LAYOUT=$(IDLE_ECO) CORRELATION_DEF=$(IDLE_FINAL)/$(FLOW_TOP).def \
	CORRELATION_SETTINGS=$(ECO_EXTRACTION)

idle-checks: idle-final idle-sources
	status=0; \
	$(IDLE_CHECKS) -k checks || status=1; \
	$(MAKE) --no-print-directory -k idle-floorplan-rules idle-reset-paths idle-sram-views idle-bench-8 || status=1; \
	$(MAKE) --no-print-directory -k idle-check-views idle-abstract idle-taps idle-boundary idle-activ \
		idle-tap-share || status=1; \
	$(MAKE) --no-print-directory -k idle-fill-timing idle-report idle-equivalence || status=1; \
	exit $$status

idle-check-faults: idle-final idle-sources
	status=0; \
	$(IDLE_CHECKS) -k $(filter-out floorplan-rules-fault,$(CHECK_FAULTS)) || status=1; \
	$(MAKE) --no-print-directory -k idle-floorplan-rules-fault fix-reset-paths-fault fix-sram-views-fault eco-bench-8-fault \
		idle-bench-fault idle-bench-mutant || status=1; \
	$(MAKE) --no-print-directory -k idle-check-views-fault idle-abstract-fault idle-taps-fault idle-boundary-fault \
		idle-activ-fault idle-tap-share-fault idle-fill-timing-fault || status=1; \
	exit $$status

# FOUR-STATE BENCH OF THE 1.5 COPY
idle-four-state-bench: $(IDLE_DIR)/patched
	$(call four_state_bench,$(IDLE_DIR)/bench/four_state$(if $(BENCH_PRESET),,_unwritten),$(IDLE_RTL),$(IDLE_DIR)/tb)

# THE NEW BENCH STEP ON RELEASE 1.4
# The 1.5 bench on the release 1.4 RTL must fail in burst_continuation, on a
# run split at its gap.
IDLE_OLD_DIR := $(IDLE_DIR)/on_1.4
IDLE_OLD_RUN = $(SIM_RUN) $(FOUR_STATE_SOURCES) $(patsubst $(IDLE_DIR)/%,$(IDLE_OLD_DIR)/%,$(IDLE_RTL)) \
	$(IDLE_OLD_DIR)/tb/kd_model.sv $(IDLE_OLD_DIR)/tb/kolyma_dba_tb.sv --top kolyma_dba_tb --seed 1 +test=$(1) \
	+period_ns=8 +preset_contracts

$(IDLE_OLD_DIR)/patched: $(IDLE_DIR)/sources.sha
	rm -rf $(IDLE_OLD_DIR)
	@mkdir -p $(IDLE_OLD_DIR)
	cp -r rtl tb $(IDLE_OLD_DIR)/
	for patch in $(FIX_PATCHES) $(IDLE_TB_PATCH); do patch -s -p1 -d $(IDLE_OLD_DIR) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

idle-bench-fault: $(IDLE_OLD_DIR)/patched
	$(call expect_failure,$(call IDLE_OLD_RUN,burst_continuation),$(IDLE_CHECK_DIR)/faults/bench_gap_runs.txt,BENCH)
	@grep -m 1 '^ERROR: .*idle-run layout .* came out in [0-9]* parts' $(IDLE_CHECK_DIR)/faults/bench_gap_runs.txt \
		|| { echo "burst_continuation failed, but not on a run split at its gap"; exit 1; }

# REVIEW MAPS OF THE 1.5 COPY
# The maps of the review cases W1, W2 and W4, which must keep their figures.
idle-review-maps: $(IDLE_DIR)/patched
	$(call review_maps,$(IDLE_DIR)/bench/review_maps,$(IDLE_RTL),$(IDLE_DIR)/tb,$(REFILL_REVIEW_MAPS))

# PROOF OF THE PLAN
# The planned netlist against the patched RTL's synthesis, register by
# register, before any layout work.
idle-plan-equivalence: $(IDLE_DIR)/plan.tcl $(IDLE_DIR)/synth/$(FLOW_TOP).v
	$(MAKE) --no-print-directory $(ECO_PIN) EQ_DIR=$(IDLE_DIR)/eq_plan EQ_SYNTH=$(IDLE_DIR)/synth/$(FLOW_TOP).v \
		EQ_STAGES=$(IDLE_DIR)/synth/stages EQ_ROUTED=$(IDLE_DIR)/plan.v EQ_RTL="$(IDLE_RTL)" \
		$(IDLE_DIR)/eq_plan/route.txt
	@cat $(IDLE_DIR)/eq_plan/route.txt

# SRAM READ PIN LIMITS AND RESET PATHS OF RELEASE 1.5
# The 1.4 rules on the 1.5 configuration and netlist. Their fault cases are
# release 1.4's.
idle-sram-views: scripts/sram_views.py flow/settings.tcl $(IDLE_SIGNOFF)
	$(call run_check,$(IDLE_ENV) $(SRAM_VIEWS_CHECK) $(IDLE_SIGNOFF),$(IDLE_CHECK_DIR)/sram_views.txt,SRAM read pin limits)

idle-reset-paths: $(IDLE_FINAL)/$(FLOW_TOP).v eco/reset_paths.py eco/functional_eco.py
	$(call run_check,$(FIX_RESET_PATHS) $<,$(IDLE_CHECK_DIR)/reset_paths.txt,Reset paths of)

# SIGN-OFF'S SURVIVING MUTANT IN THE FOLLOW-ON LOGIC
# Sign-off's draws on releases 1.4 and 1.5 left the test for an empty index
# inverted in context 0's c3_idle alive. burst_continuation must fail on a
# copy of the patched RTL with that mutation in context 0 alone, on a run of
# tenant 0 split at an empty index.
IDLE_MUTANT_DIR := $(IDLE_DIR)/mutant_idle
IDLE_MUTANT_RUN = $(SIM_RUN) $(FOUR_STATE_SOURCES) $(patsubst $(IDLE_DIR)/%,$(IDLE_MUTANT_DIR)/%,$(IDLE_RTL)) \
	$(IDLE_DIR)/tb/kd_model.sv $(IDLE_DIR)/tb/kolyma_dba_tb.sv --top kolyma_dba_tb --seed 1 +test=burst_continuation \
	+period_ns=8 +preset_contracts

$(IDLE_MUTANT_DIR)/patched: $(IDLE_DIR)/patched
	rm -rf $(IDLE_MUTANT_DIR)
	@mkdir -p $(IDLE_MUTANT_DIR)
	cp -r $(IDLE_DIR)/rtl $(IDLE_MUTANT_DIR)/
	sed -i -e 's/^  import kd_pkg::\*;$$/  import kd_pkg::*;\n#(parameter bit MUTANT = 1'"'"'b0)/' \
		-e 's/(!poll_walk && report_read.occupancy == 16'"'"'d0);/(!poll_walk \&\& ((report_read.occupancy == 16'"'"'d0) ^ MUTANT));/' \
		$(IDLE_MUTANT_DIR)/rtl/kd_tenant_context.sv
	sed -i 's/^    kd_tenant_context u_ctx ($$/    kd_tenant_context #(.MUTANT(t == 0)) u_ctx (/' $(IDLE_MUTANT_DIR)/rtl/kolyma_dba.sv
	@grep -q "((report_read.occupancy == 16'd0) ^ MUTANT)" $(IDLE_MUTANT_DIR)/rtl/kd_tenant_context.sv \
		&& grep -q "parameter bit MUTANT" $(IDLE_MUTANT_DIR)/rtl/kd_tenant_context.sv \
		&& grep -q "kd_tenant_context #(.MUTANT(t == 0)) u_ctx" $(IDLE_MUTANT_DIR)/rtl/kolyma_dba.sv \
		|| { echo "the mutation did not apply"; exit 1; }
	touch $@

idle-bench-mutant: $(IDLE_MUTANT_DIR)/patched
	$(call expect_failure,$(IDLE_MUTANT_RUN),$(IDLE_CHECK_DIR)/faults/bench_idle_mutant.txt,BENCH)
	@grep -m 1 '^ERROR: .*idle-run layout .* of tenant 0 .* empty came out in [0-9]* parts' \
		$(IDLE_CHECK_DIR)/faults/bench_idle_mutant.txt \
		|| { echo "burst_continuation failed, but not on a run of tenant 0 split at an empty index"; exit 1; }
