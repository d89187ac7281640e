ifndef TOOLS_MK
include tools/tools.mk
endif

# RELEASE 1.3: SECOND FUNCTIONAL ECO ON THE RELEASE 1.2 DATABASE
# The burst refill wait changes in a copy of the RTL and bench with all four
# patches applied. The changed cones go into the routed and filled release
# 1.2 database on the base layers, and the metal fill is mended only where
# the new cells and wires need room.
REFILL_DIR ?= build/refill
REFILL_START ?= $(INT_ROUTED)
REFILL_START_FINAL ?= $(INT_FINAL)
REFILL_START_RUN ?= $(INT_RUN)
REFILL_RTL_PATCH ?= eco/refill_rtl.patch
REFILL_TB_PATCH ?= eco/refill_tb.patch

REFILL_FLOW := $(REFILL_DIR)/flow
REFILL_FINAL := $(REFILL_DIR)/final
REFILL_ECO := $(REFILL_FLOW)/13_refill_eco.odb
REFILL_ROUTED := $(REFILL_FLOW)/14_refill_fill.odb
REFILL_SIGNOFF := signoff/kolyma_dba_refill.toml
REFILL_RUN := build/signoff/kolyma_dba-refill
REFILL_CHECK_DIR := $(REFILL_DIR)/checks
REFILL_RTL := $(patsubst rtl/%,$(REFILL_DIR)/rtl/%,$(FLOW_RTL))
REFILL_PATCHES = $(ECO_PATCHES) $(REFILL_RTL_PATCH) $(REFILL_TB_PATCH)
REFILL_ENV = FLOW_THREADS=$(FLOW_THREADS) FLOW_REPORTS=$(REFILL_FLOW)/reports

.PHONY: refill-sources refill-bench refill-synth refill-plan refill-plan-fault refill-plan-equivalence refill refill-final refill-image refill-density refill-report \
	refill-equivalence refill-views refill-views-commit refill-check-views refill-check-views-fault refill-frozen \
	refill-checks refill-check-faults refill-activ refill-activ-fault refill-abstract refill-abstract-fault \
	refill-taps refill-taps-fault refill-boundary refill-boundary-fault refill-tap-share refill-tap-share-fault \
	refill-floorplan-rules refill-floorplan-rules-fault refill-reset-paths refill-reset-paths-fault \
	refill-fill-timing refill-fill-timing-fault refill-start-timing refill-bench-8

# PATCHED COPIES
# The release 1.1 patches first, then the two of release 1.3. An empty patch
# changes nothing, and a missing one stops the build.
$(REFILL_DIR)/sources.sha: rtl/*.sv tb/*.sv $(REFILL_PATCHES) FORCE
	@mkdir -p $(@D)
	@cat $(sort $(filter-out FORCE,$^)) | sha256sum > $@.new
	@if cmp -s $@.new $@ && [ -d $(REFILL_DIR)/rtl ]; then rm $@.new; else mv $@.new $@; fi

$(REFILL_DIR)/patched: $(REFILL_DIR)/sources.sha
	rm -rf $(REFILL_DIR)/rtl $(REFILL_DIR)/tb
	cp -r rtl tb $(REFILL_DIR)/
	for patch in $(REFILL_PATCHES); do patch -s -p1 -d $(REFILL_DIR) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

$(REFILL_DIR)/design.json: design.json
	@mkdir -p $(@D)
	python3 -c "import json, sys; d = json.load(open('design.json')); \
		move = lambda f: f.replace('rtl/', '$(REFILL_DIR)/rtl/', 1).replace('tb/', '$(REFILL_DIR)/tb/', 1); \
		d['files'] = [move(f) for f in d['files']]; d['bench']['files'] = [move(f) for f in d['bench']['files']]; \
		d['model'] = move(d['model']); json.dump(d, open('$@', 'w'), indent=2)"

refill-sources: $(REFILL_DIR)/patched $(REFILL_DIR)/design.json

# PATCHED BENCH
# The bench of the 1.3 copy as sign-off runs it, with the W1, W2 and W4 maps
# and the map for the waits' worst case.
refill-bench: refill-sources
	$(SIGNOFF_RUN) $(REFILL_SIGNOFF) --only lock,design,bench --out $(REFILL_DIR)/signoff/bench

# SYNTHESIS OF THE PATCHED RTL
$(REFILL_DIR)/synth/$(FLOW_TOP).v: $(REFILL_DIR)/patched tools/synth.tcl tools/tools.mk constraints/flow.sdc constraints/kolyma_dba.sdc
	@mkdir -p $(REFILL_DIR)/synth
	$(SYNTH_RUN) $(FLOW_TOP) $(TENANTS) $(REFILL_DIR)/synth constraints/flow.sdc $(REFILL_RTL) > $(REFILL_DIR)/synth/log.txt 2>&1 \
		|| { tail -20 $(REFILL_DIR)/synth/log.txt; rm -f $@; exit 1; }

refill-synth: $(REFILL_DIR)/synth/$(FLOW_TOP).v

# PLAN
# Against the release 1.2 netlist and placement, with the corrections that
# eco/refill_plan.py writes from the RTL patch as guards. New names start
# with refill_, since release 1.1's eco_ names are in the database. The plan
# also writes its corrected netlist, for a proof before the layout.
$(REFILL_DIR)/plan.tcl: $(REFILL_DIR)/synth/$(FLOW_TOP).v $(REFILL_START_FINAL)/$(FLOW_TOP).v \
		$(REFILL_START_FINAL)/$(FLOW_TOP).def eco/refill_plan.py eco/functional_eco.py
	python3 eco/refill_plan.py --start $(REFILL_START_FINAL)/$(FLOW_TOP).v \
		--start-def $(REFILL_START_FINAL)/$(FLOW_TOP).def --new $< $(addprefix --liberty ,$(ECO_LIBERTY)) \
		--ignore-output 'scan_out*' --prefix refill \
		--netlist $(REFILL_DIR)/plan.v --tcl $@.new --report $(REFILL_DIR)/plan.json \
		> $(REFILL_DIR)/plan.log 2>&1 || { cat $(REFILL_DIR)/plan.log; exit 1; }
	@cat $(REFILL_DIR)/plan.log
	mv $@.new $@

refill-plan: $(REFILL_DIR)/plan.tcl

# The plan's own check of every endpoint must stop it when one guard is left
# out.
refill-plan-fault: $(REFILL_DIR)/synth/$(FLOW_TOP).v $(REFILL_START_FINAL)/$(FLOW_TOP).v
	@mkdir -p $(REFILL_DIR)/fault
	@if python3 eco/refill_plan.py --start $(REFILL_START_FINAL)/$(FLOW_TOP).v \
		--start-def $(REFILL_START_FINAL)/$(FLOW_TOP).def --new $< $(addprefix --liberty ,$(ECO_LIBERTY)) \
		--ignore-output 'scan_out*' --prefix refill --fault drop-guard --tcl $(REFILL_DIR)/fault/plan.tcl \
		--report $(REFILL_DIR)/fault/plan.json > $(REFILL_DIR)/fault/plan.log 2>&1; then \
		cat $(REFILL_DIR)/fault/plan.log; echo "refill plan: the check passed with a guard left out"; exit 1; fi
	@grep -q 'ECO FAIL: .* endpoints differ from the new netlist' $(REFILL_DIR)/fault/plan.log \
		|| { cat $(REFILL_DIR)/fault/plan.log; echo "refill plan: stopped, but not by its check"; exit 1; }
	@grep 'ECO FAIL' $(REFILL_DIR)/fault/plan.log
	@echo "refill plan: its check failed with a guard left out, as it must"

# PROOF OF THE PLAN
# The planned netlist against the patched RTL's synthesis, register by
# register, before any layout work.
refill-plan-equivalence: $(REFILL_DIR)/plan.tcl $(REFILL_DIR)/synth/$(FLOW_TOP).v
	$(MAKE) --no-print-directory $(ECO_PIN) EQ_DIR=$(REFILL_DIR)/eq_plan EQ_SYNTH=$(REFILL_DIR)/synth/$(FLOW_TOP).v \
		EQ_STAGES=$(REFILL_DIR)/synth/stages EQ_ROUTED=$(REFILL_DIR)/plan.v EQ_RTL="$(REFILL_RTL)" \
		$(REFILL_DIR)/eq_plan/route.txt
	@cat $(REFILL_DIR)/eq_plan/route.txt

# LAYOUT
# The ECO takes the fill out and saves it beside its database, with the new
# and rerouted wires and the new cells' shapes. The fill stage puts back what
# keeps its space and fills the emptied windows again.
$(REFILL_ECO): $(REFILL_DIR)/plan.tcl $(REFILL_START) eco/refill_eco.tcl eco/scan_insert.tcl $(ECO_EXTRACTION) \
		$(FLOW_COMMON) flow/settings.tcl flow/extraction.tcl flow/scan.tcl
	@mkdir -p $(REFILL_FLOW)/reports
	$(REFILL_ENV) FLOW_IN=$(REFILL_START) FLOW_OUT=$@ ECO_PLAN=$< ECO_EXTRACTION=$(ECO_EXTRACTION) \
		$(PNR_RUN) eco/refill_eco.tcl > $(REFILL_FLOW)/13_refill_eco.log 2>&1 \
		|| { tail -20 $(REFILL_FLOW)/13_refill_eco.log; rm -f $@; exit 1; }
	@head -14 $(REFILL_FLOW)/reports/refill_eco.txt

$(REFILL_ROUTED): $(REFILL_ECO) eco/refill_fill.tcl flow/fill_rules.tcl flow/settings.tcl
	$(REFILL_ENV) FLOW_IN=$< FLOW_OUT=$@ $(PNR_RUN) eco/refill_fill.tcl > $(REFILL_FLOW)/14_refill_fill.log 2>&1 \
		|| { tail -20 $(REFILL_FLOW)/14_refill_fill.log; rm -f $@; exit 1; }

refill: $(REFILL_ROUTED)

REFILL_SCAN_REPORT := $(REFILL_FLOW)/reports/eco_scan.txt

$(REFILL_SCAN_REPORT): $(REFILL_ECO)
	@test -f $@ || { echo "no $@ from the ECO"; exit 1; }

# FINAL DEF, NETLIST AND GDS
# Metal fill comes with the DEF, Activ fill is added to the merged GDS.
$(REFILL_FINAL)/$(FLOW_TOP).def: $(REFILL_ROUTED) flow/write_def.tcl
	@mkdir -p $(@D)
	$(REFILL_ENV) FLOW_IN=$< FLOW_OUT=$@ $(PNR_RUN) flow/write_def.tcl > $@.log 2>&1

$(REFILL_FINAL)/$(FLOW_TOP).v: $(REFILL_ROUTED) flow/write_netlist.tcl flow/settings.tcl
	@mkdir -p $(@D)
	$(REFILL_ENV) FLOW_IN=$< FLOW_OUT=$@ $(PNR_RUN) flow/write_netlist.tcl > $@.log 2>&1

$(REFILL_FINAL)/$(FLOW_TOP)_metal.gds: $(REFILL_FINAL)/$(FLOW_TOP).def flow/merge_gds.py
	$(GDS_RUN) flow/merge_gds.py $< $@ > $@.log 2>&1 || { cat $@.log; rm -f $@; exit 1; }

$(REFILL_FINAL)/$(FLOW_TOP).gds: $(REFILL_FINAL)/$(FLOW_TOP)_metal.gds flow/frontend_fill.py
	$(GDS_RUN) flow/frontend_fill.py $< $@ > $@.log 2>&1 || { cat $@.log; rm -f $@; exit 1; }
	@cat $@.log

refill-final: $(REFILL_FINAL)/$(FLOW_TOP).def $(REFILL_FINAL)/$(FLOW_TOP).v $(REFILL_FINAL)/$(FLOW_TOP).gds

# ACTIV FILL BESIDE THE NEW CELLS
# No Activ fill shape of the 1.3 GDS may come within the fill's space of a
# cell that release 1.2 did not have. The bad input plants one over a new
# cell.
REFILL_ACTIV = $(GDS_RUN) eco/activ_clear.py $(REFILL_FINAL)/$(FLOW_TOP).gds $(REFILL_START_FINAL)/$(FLOW_TOP).def \
	$(REFILL_FINAL)/$(FLOW_TOP).def --lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

refill-activ: $(REFILL_FINAL)/$(FLOW_TOP).gds $(REFILL_FINAL)/$(FLOW_TOP).def eco/activ_clear.py
	$(call run_check,$(REFILL_ACTIV),$(REFILL_CHECK_DIR)/activ.txt,Activ fill beside)

refill-activ-fault: $(REFILL_FINAL)/$(FLOW_TOP).gds $(REFILL_FINAL)/$(FLOW_TOP).def eco/activ_clear.py
	$(call expect_failure,$(REFILL_ACTIV) --plant,$(REFILL_CHECK_DIR)/faults/activ.txt,ACTIV CLEAR)

# DENSITY
# Global and window densities of each layer of the kit's density rules, on
# the release 1.2 GDS and on this one.
$(REFILL_DIR)/density/before.txt: $(REFILL_START_FINAL)/$(FLOW_TOP).gds flow/density.py
	@mkdir -p $(@D)
	FLOW_THREADS=$(FLOW_THREADS) $(GDS_RUN) flow/density.py $< $(@D)/before.json > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

$(REFILL_DIR)/density/after.txt: $(REFILL_FINAL)/$(FLOW_TOP).gds flow/density.py
	@mkdir -p $(@D)
	FLOW_THREADS=$(FLOW_THREADS) $(GDS_RUN) flow/density.py $< $(@D)/after.json > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

$(REFILL_DIR)/density/change.txt: $(REFILL_DIR)/density/before.txt $(REFILL_DIR)/density/after.txt eco/density_change.py
	python3 eco/density_change.py $(REFILL_DIR)/density/before.json $(REFILL_DIR)/density/after.json > $@.new \
		|| { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

refill-density: $(REFILL_DIR)/density/change.txt
	@cat $<

# PICTURE
# The 1.3 layout with the new cells in red, the removed ones in blue and the
# new and rerouted wires in orange.
$(REFILL_FINAL)/$(FLOW_TOP)_refill.png: $(REFILL_START_FINAL)/$(FLOW_TOP).def $(REFILL_FINAL)/$(FLOW_TOP).def $(REFILL_ECO) \
		eco/eco_image.py
	python3 eco/eco_image.py $(REFILL_START_FINAL)/$(FLOW_TOP).def $(REFILL_FINAL)/$(FLOW_TOP).def $@ \
		$(addprefix --lef ,$(ECO_SRAM_LEFS)) --wires $(REFILL_FLOW)/13_refill_eco.changes.tsv

refill-image: $(REFILL_FINAL)/$(FLOW_TOP)_refill.png

# TIMING WITH FILL
# The flow's extraction reads the fill and sign-off's does not, as in
# release 1.2. The release 1.2 database and this one are timed so in each
# mode at both corners, and this one may show no negative slack.
REFILL_FILL_TIMING := $(REFILL_CHECK_DIR)/fill/timing_correlation/flow
REFILL_START_TIMING := $(REFILL_DIR)/start/fill/timing_correlation/flow
REFILL_TIMING = $(MAKE) --no-print-directory $(ECO_PIN) CHECK_DIR=$(2)/fill CORRELATION_LAYOUT=$(1) \
	CORRELATION_SETTINGS=$(ECO_EXTRACTION) $(call CORRELATION_TIMING,$(2)/fill/timing_correlation/flow)

refill-fill-timing: $(REFILL_ROUTED) scripts/fill_timing.py
	$(call REFILL_TIMING,$(REFILL_ROUTED),$(REFILL_CHECK_DIR))
	$(call run_check,python3 scripts/fill_timing.py $(REFILL_FILL_TIMING),$(REFILL_CHECK_DIR)/fill_timing.txt,Timing with fill of)

refill-fill-timing-fault: scripts/fill_timing.py
	$(call expect_failure,python3 scripts/fill_timing.py tests/cases/fill_timing_negative,$(REFILL_CHECK_DIR)/faults/fill_timing.txt,FILL TIMING)

refill-start-timing: $(REFILL_START) scripts/fill_timing.py
	$(call REFILL_TIMING,$(REFILL_START),$(REFILL_DIR)/start)
	$(call run_check,python3 scripts/fill_timing.py $(REFILL_START_TIMING),$(REFILL_DIR)/start/fill_timing.txt,Timing with fill of)

# WORST PATHS
# The five worst of each mode, setup at the slow corner and hold at the
# fast one, from the reports of the release 1.2 sign-off run and of this
# release's.
# The release 1.2 paths come from that release's sign-off run where it is
# in the build folder, else from a run of its timing checks alone, which a
# clean make signoff of release 1.3 makes here.
REFILL_START_TIMING_RUN := $(if $(wildcard $(REFILL_START_RUN)/timing),$(REFILL_START_RUN),$(BUILD)/signoff/refill-start-timing)

$(BUILD)/signoff/refill-start-timing/timing: $(INT_FINAL)/$(FLOW_TOP).def $(INT_FINAL)/$(FLOW_TOP).v $(ECO_DIR)/patched $(ECO_DIR)/design.json
	signoff run $(INT_SIGNOFF) --only timing -j $(THREADS) --out $(@D) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	@tail -12 $(@D).log
	@test -d $@ || { echo "the timing run of release 1.2 left no timing folder"; exit 1; }

$(REFILL_DIR)/start/worst_paths.txt: scripts/worst_paths.py $(REFILL_START_TIMING_RUN)/timing
	@mkdir -p $(@D)
	python3 scripts/worst_paths.py $(REFILL_START_TIMING_RUN) --label "sign-off run $(REFILL_START_TIMING_RUN) (release 1.2)" > $@.new
	mv $@.new $@

$(REFILL_CHECK_DIR)/worst_paths.txt: scripts/worst_paths.py FORCE
	@mkdir -p $(@D)
	python3 scripts/worst_paths.py $(REFILL_RUN) --label "sign-off run $(REFILL_RUN) (release 1.3)" > $@.new
	mv $@.new $@

# REPORT
# The ECO's edits with the flow's slacks before and after (no fill in
# either), the fill shapes removed and added, the densities, the timing with
# fill of both releases, and the worst paths of both sign-off runs.
REFILL_REPORT := $(REFILL_DIR)/refill_report.txt

refill-report: refill-density refill-start-timing refill-fill-timing $(REFILL_DIR)/start/worst_paths.txt \
		$(REFILL_CHECK_DIR)/worst_paths.txt
	{ echo "Refill ECO (release 1.3)"; echo; cat $(REFILL_FLOW)/reports/refill_eco.txt; echo; \
	  echo "Start cells removed or moved"; cat $(REFILL_FLOW)/reports/refill_frozen.txt; echo; \
	  echo "Longest new and rerouted nets (pins, um before, um after)"; head -20 $(REFILL_FLOW)/reports/refill_nets.txt; echo; \
	  echo "Fill"; cat $(REFILL_FLOW)/reports/refill_fill.txt; echo; \
	  cat $(REFILL_DIR)/density/change.txt; echo; \
	  echo "Before (release 1.2)"; cat $(REFILL_DIR)/start/fill_timing.txt; echo; \
	  echo "After (release 1.3)"; cat $(REFILL_CHECK_DIR)/fill_timing.txt; echo; \
	  cat $(REFILL_DIR)/start/worst_paths.txt; echo; cat $(REFILL_CHECK_DIR)/worst_paths.txt; } > $(REFILL_REPORT)
	@cat $(REFILL_REPORT)

# FROZEN EXCEPTIONS
# The start cells that the ECO removed or moved go into the except list of
# the configuration's [frozen] table.
refill-frozen: $(REFILL_ECO) eco/frozen_except.py
	python3 eco/frozen_except.py $(REFILL_FLOW)/reports/refill_frozen.txt $(REFILL_SIGNOFF)

# EQUIVALENCE
# The patched RTL against its synthesis, and that netlist against the ECO's
# routed netlist, in the steps of the release's proof.
REFILL_EQ = $(MAKE) --no-print-directory $(ECO_PIN) EQ_DIR=$(REFILL_DIR)/eq EQ_SYNTH=$(REFILL_DIR)/synth/$(FLOW_TOP).v \
	EQ_STAGES=$(REFILL_DIR)/synth/stages EQ_ROUTED=$(REFILL_FINAL)/$(FLOW_TOP).v EQ_RTL="$(REFILL_RTL)"

refill-equivalence: $(REFILL_DIR)/synth/$(FLOW_TOP).v $(REFILL_FINAL)/$(FLOW_TOP).v
	$(REFILL_EQ) $(REFILL_DIR)/eq/rtl.txt $(REFILL_DIR)/eq/route.txt
	@cat $(REFILL_DIR)/eq/rtl.txt $(REFILL_DIR)/eq/route.txt

# HAND-OFF VIEWS OF RELEASE 1.3
# FLOW_ROUTED goes along with FLOW_FINAL, so that the flow's own rules for
# the final files read this database and not release 1.0's.
REFILL_VIEWS = $(MAKE) --no-print-directory $(ECO_PIN) VIEWS_DIR=$(REFILL_DIR)/views VIEWS_DATABASE=$(REFILL_ROUTED) \
	FLOW_FINAL=$(REFILL_FINAL) FLOW_ROUTED=$(REFILL_ROUTED) VIEWS_COMMITTED=views/1.3 \
	VIEWS_CHECK_DIR=$(REFILL_CHECK_DIR)/views FLOW_SIGNOFF=$(REFILL_SIGNOFF) VIEWS_TAP_WIDTH=$(INT_TAP_WIDTH)

refill-views: refill-final
	$(REFILL_VIEWS) views

refill-views-commit: refill-final
	$(REFILL_VIEWS) views-commit

refill-check-views: refill-views
	$(REFILL_VIEWS) check-views

refill-check-views-fault: refill-views
	$(REFILL_VIEWS) check-views-fault

# ABSTRACT, TAPS AND BOUNDARY
# The ECO changes no pin, tap, strap or outline, so the abstract must equal
# release 1.2's line for line. Each tap must reach the die edge, and every
# shape of the GDS must lie inside the die. Release 1.1's abstract and final
# files are the bad inputs.
REFILL_FAULT_FINAL ?= $(ECO_FINAL)
REFILL_ABSTRACT = (echo "Abstract $(1) against views/1.2"; \
	if cmp -s $(1) views/1.2/$(FLOW_TOP).lef; then echo "ABSTRACT PASS: equal to release 1.2's"; \
	else diff $(1) views/1.2/$(FLOW_TOP).lef | head -20; echo "ABSTRACT FAIL: differs from release 1.2's"; exit 1; fi)

refill-abstract: refill-views
	$(call run_check,$(call REFILL_ABSTRACT,$(REFILL_DIR)/views/$(FLOW_TOP).lef),$(REFILL_CHECK_DIR)/abstract.txt,Abstract)

refill-abstract-fault:
	$(call expect_failure,$(call REFILL_ABSTRACT,views/1.1/$(FLOW_TOP).lef),$(REFILL_CHECK_DIR)/faults/abstract.txt,ABSTRACT)

refill-taps: refill-views scripts/tap_check.py
	$(call run_check,python3 scripts/tap_check.py $(REFILL_DIR)/views/$(FLOW_TOP).lef,$(REFILL_CHECK_DIR)/taps.txt,Supply taps of)

refill-taps-fault: scripts/tap_check.py
	$(call expect_failure,python3 scripts/tap_check.py views/1.1/$(FLOW_TOP).lef,$(REFILL_CHECK_DIR)/faults/taps.txt,TAP CHECK)

refill-boundary: $(REFILL_FINAL)/$(FLOW_TOP).gds $(REFILL_FINAL)/$(FLOW_TOP).def scripts/boundary_check.py
	$(call run_check,$(GDS_RUN) scripts/boundary_check.py $(REFILL_FINAL)/$(FLOW_TOP).gds $(REFILL_FINAL)/$(FLOW_TOP).def,$(REFILL_CHECK_DIR)/boundary.txt,Shapes of)

refill-boundary-fault: $(REFILL_FAULT_FINAL)/$(FLOW_TOP).gds $(REFILL_FAULT_FINAL)/$(FLOW_TOP).def scripts/boundary_check.py
	$(call expect_failure,$(GDS_RUN) scripts/boundary_check.py $(REFILL_FAULT_FINAL)/$(FLOW_TOP).gds $(REFILL_FAULT_FINAL)/$(FLOW_TOP).def,$(REFILL_CHECK_DIR)/faults/boundary.txt,BOUNDARY CHECK)

# TAP SHARES
refill-tap-share: $(REFILL_FINAL)/$(FLOW_TOP).def scripts/tap_share.py scripts/power_integrity.py
	$(call run_check,python3 scripts/tap_share.py $(REFILL_RUN)/ir --def $< --config $(REFILL_SIGNOFF),$(REFILL_CHECK_DIR)/tap_share.txt,Tap share of)

refill-tap-share-fault: scripts/tap_share.py scripts/power_integrity.py
	python3 scripts/tap_share.py tests/cases/tap_share/good --def tests/cases/tap_share/layout.def --config tests/cases/tap_share/config.toml
	$(call expect_failure,python3 scripts/tap_share.py tests/cases/tap_share/starved --def tests/cases/tap_share/layout.def --config tests/cases/tap_share/config.toml,$(REFILL_CHECK_DIR)/faults/tap_share.txt,TAP SHARE)

# FLOORPLAN RULES AND RESET PATHS
# The rules run here rather than through the flow's target, whose DEF rule
# would pull in release 1.0. The release 1.0 netlist fails the reset paths.
REFILL_RULES := $(REFILL_FLOW)/reports/floorplan_rules.txt

$(REFILL_RULES): $(REFILL_FINAL)/$(FLOW_TOP).def scripts/floorplan_rules.tcl
	@mkdir -p $(@D)
	FLOW_IN=$< $(CHECK_RUN) scripts/floorplan_rules.tcl > $@.new 2>&1 || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	@cat $@

refill-floorplan-rules: $(REFILL_RULES)

refill-floorplan-rules-fault: $(REFILL_FINAL)/$(FLOW_TOP).def scripts/floorplan_rules.tcl tests/cases/floorplan_rules_faults.tcl
	@mkdir -p $(REFILL_FLOW)/reports
	@if FLOW_IN=$< RULES_EDIT=tests/cases/floorplan_rules_faults.tcl $(CHECK_RUN) scripts/floorplan_rules.tcl \
		> $(REFILL_FLOW)/reports/floorplan_rules_fault.txt 2>&1; then \
		cat $(REFILL_FLOW)/reports/floorplan_rules_fault.txt; echo "floorplan rules passed on a bad input"; exit 1; fi
	@for rule in supply_inside clock_wires; do \
		grep "^FAIL $$rule:" $(REFILL_FLOW)/reports/floorplan_rules_fault.txt || \
		{ tail -20 $(REFILL_FLOW)/reports/floorplan_rules_fault.txt; echo "rule $$rule did not fail on the bad input"; exit 1; }; done
	@echo "floorplan rules: failed on the bad input, as they must"

refill-reset-paths: $(REFILL_FINAL)/$(FLOW_TOP).v eco/reset_paths.py
	$(call run_check,$(RESET_PATHS) $<,$(REFILL_CHECK_DIR)/reset_paths.txt,Reset paths of)

refill-reset-paths-fault: $(ECO_START_FINAL)/$(FLOW_TOP).v eco/reset_paths.py
	$(call expect_failure,$(RESET_PATHS) $<,$(REFILL_CHECK_DIR)/faults/reset_paths.txt,RESET PATHS)

# EIGHT TENANTS
# The review's map at TENANTS = 8 on the patched copy, which must close below
# CYCLE_BUDGET. Release 1.0's RTL is the bad input, as for release 1.1.
REFILL_MAP_RUN = $(SIM_RUN) $(FOUR_STATE_SOURCES) $(REFILL_RTL) $(REFILL_DIR)/tb/kd_model.sv \
	$(REFILL_DIR)/tb/kd_refill_map_tb.sv --top kd_refill_map_tb --seed 1

refill-bench-8: $(REFILL_DIR)/patched
	$(call run_check,$(REFILL_MAP_RUN),$(REFILL_CHECK_DIR)/refill_map_8.txt,FIGURE)
	@grep -q '^REFILL MAP PASS' $(REFILL_CHECK_DIR)/refill_map_8.txt

# THE PROJECT'S CHECKS ON THE 1.3 DATABASE
# The release's checks on this database, netlist, RTL and sign-off run, with
# the chain lengths of this ECO's scan report. The timing correlation reads
# the database before the fill, as for release 1.2. The fault cases are the
# release's less the floorplan rules', which runs on this DEF here.
REFILL_CHECKS = $(MAKE) --no-print-directory $(ECO_PIN) CHECK_DIR=$(REFILL_CHECK_DIR) EM_RUN=$(REFILL_RUN) \
	EM_LAYOUT=$(REFILL_FINAL)/$(FLOW_TOP).def UTILIZATION_LAYOUT=$(REFILL_FINAL)/$(FLOW_TOP).def \
	CLOCK_LAYOUT=$(REFILL_ROUTED) SCAN_DATABASE=$(REFILL_ROUTED) SCAN_REPORT=$(REFILL_SCAN_REPORT) \
	FOUR_STATE_RTL="$(REFILL_RTL)" CORRELATION_LAYOUT=$(REFILL_ECO) CORRELATION_DEF=$(REFILL_FINAL)/$(FLOW_TOP).def \
	CORRELATION_SETTINGS=$(ECO_EXTRACTION)

refill-checks: refill-final refill-sources
	status=0; \
	$(REFILL_CHECKS) -k checks || status=1; \
	$(MAKE) --no-print-directory -k refill-floorplan-rules refill-reset-paths refill-bench-8 || status=1; \
	$(MAKE) --no-print-directory -k refill-check-views refill-abstract refill-taps refill-boundary refill-activ \
		refill-tap-share || status=1; \
	$(MAKE) --no-print-directory -k refill-fill-timing refill-report refill-equivalence || status=1; \
	exit $$status

refill-check-faults: refill-final refill-sources
	status=0; \
	$(REFILL_CHECKS) -k $(filter-out floorplan-rules-fault,$(CHECK_FAULTS)) || status=1; \
	$(MAKE) --no-print-directory -k refill-floorplan-rules-fault refill-reset-paths-fault eco-bench-8-fault || status=1; \
	$(MAKE) --no-print-directory -k refill-check-views-fault refill-abstract-fault refill-taps-fault refill-boundary-fault \
		refill-activ-fault refill-tap-share-fault refill-fill-timing-fault refill-plan-fault || status=1; \
	exit $$status
