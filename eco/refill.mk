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

.PHONY: refill-sources refill-synth refill-plan refill refill-final refill-image refill-density refill-report \
	refill-equivalence refill-views refill-views-commit refill-check-views refill-check-views-fault refill-frozen \
	refill-checks refill-check-faults refill-activ refill-activ-fault refill-taps refill-boundary refill-tap-share \
	refill-floorplan-rules refill-floorplan-rules-fault refill-reset-paths refill-fill-timing refill-start-timing \
	refill-bench-8 refill-abstract refill-abstract-fault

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

# SYNTHESIS OF THE PATCHED RTL
$(REFILL_DIR)/synth/$(FLOW_TOP).v: $(REFILL_DIR)/patched tools/synth.tcl tools/tools.mk constraints/flow.sdc constraints/kolyma_dba.sdc
	@mkdir -p $(REFILL_DIR)/synth
	$(SYNTH_RUN) $(FLOW_TOP) $(TENANTS) $(REFILL_DIR)/synth constraints/flow.sdc $(REFILL_RTL) > $(REFILL_DIR)/synth/log.txt 2>&1 \
		|| { tail -20 $(REFILL_DIR)/synth/log.txt; rm -f $@; exit 1; }

refill-synth: $(REFILL_DIR)/synth/$(FLOW_TOP).v

# PLAN
# Against the release 1.2 netlist and placement. New names start with
# refill_, since release 1.1's eco_ names are in the database.
$(REFILL_DIR)/plan.tcl: $(REFILL_DIR)/synth/$(FLOW_TOP).v $(REFILL_START_FINAL)/$(FLOW_TOP).v \
		$(REFILL_START_FINAL)/$(FLOW_TOP).def eco/functional_eco.py
	python3 eco/functional_eco.py --start $(REFILL_START_FINAL)/$(FLOW_TOP).v \
		--start-def $(REFILL_START_FINAL)/$(FLOW_TOP).def --new $< $(addprefix --liberty ,$(ECO_LIBERTY)) \
		--ignore-output 'scan_out*' --prefix refill --tcl $@.new --report $(REFILL_DIR)/plan.json \
		> $(REFILL_DIR)/plan.log 2>&1 || { cat $(REFILL_DIR)/plan.log; exit 1; }
	@cat $(REFILL_DIR)/plan.log
	mv $@.new $@

refill-plan: $(REFILL_DIR)/plan.tcl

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

refill-start-timing: $(REFILL_START) scripts/fill_timing.py
	$(call REFILL_TIMING,$(REFILL_START),$(REFILL_DIR)/start)
	$(call run_check,python3 scripts/fill_timing.py $(REFILL_START_TIMING),$(REFILL_DIR)/start/fill_timing.txt,Timing with fill of)

# WORST PATHS
# The five worst of each mode, setup at the slow corner and hold at the
# fast one, from the reports of the release 1.2 sign-off run and of this
# release's.
$(REFILL_DIR)/start/worst_paths.txt: scripts/worst_paths.py
	@mkdir -p $(@D)
	python3 scripts/worst_paths.py $(REFILL_START_RUN) --label "sign-off run $(REFILL_START_RUN) (release 1.2)" > $@.new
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
