ifndef TOOLS_MK
include tools/tools.mk
endif

# RELEASE 1.1: FUNCTIONAL ECO ON THE RELEASE 1.0 DATABASE
# The release 1.0 RTL, bench and scripts stay as they are. make copies the
# RTL and bench, applies the patches of eco/ to the copies, synthesizes the
# patched RTL and carries the changed cones into the routed 1.0 database.
ECO_DIR ?= build/eco
ECO_START ?= $(FLOW_ROUTED)
ECO_START_FINAL ?= $(FLOW_FINAL)

# A make run that points FLOW_DIR or FLOW_FINAL at the ECO's results must
# still start the ECO from the release database, or it would plan the ECO
# against itself.
ECO_PIN = ECO_START=$(ECO_START) ECO_START_FINAL=$(ECO_START_FINAL)
ECO_FLOW := $(ECO_DIR)/flow
ECO_FINAL := $(ECO_DIR)/final
ECO_ROUTED := $(ECO_FLOW)/10_functional_eco.odb
ECO_SIGNOFF := signoff/kolyma_dba_eco.toml
ECO_RTL := $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(FLOW_RTL))
ECO_PATCHES := eco/rtl.patch eco/tb.patch
ECO_EXTRACTION ?= $(wildcard eco/extraction.tcl)
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach size,256x32 256x64 512x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_typ_1p20V_25C.lib)
ECO_ENV = FLOW_THREADS=$(FLOW_THREADS) FLOW_REPORTS=$(ECO_FLOW)/reports

.PHONY: eco-sources eco-synth eco-plan eco eco-final eco-image eco-bench eco-bench-8 eco-bench-8-fault eco-equivalence eco-views \
	eco-views-commit eco-check-views eco-check-views-fault \
	eco-checks eco-check-faults eco-mutant-proofs eco-mutant-proofs-fault eco-reset-paths eco-reset-paths-fault eco-floorplan-rules eco-floorplan-rules-fault

# PATCHED COPIES
# A patch that no longer applies stops the build, and a copy is made afresh
# whenever the release files or the patches change.
$(ECO_DIR)/sources.sha: rtl/*.sv tb/*.sv $(ECO_PATCHES) FORCE
	@mkdir -p $(@D)
	@cat $(sort $(filter-out FORCE,$^)) | sha256sum > $@.new
	@if cmp -s $@.new $@ && [ -d $(ECO_DIR)/rtl ]; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/patched: $(ECO_DIR)/sources.sha
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	cp -r rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_DIR) --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

# The design file of the patched copy: the release's, with the RTL, bench and
# model taken from the copies.
$(ECO_DIR)/design.json: design.json
	@mkdir -p $(@D)
	python3 -c "import json, sys; d = json.load(open('design.json')); \
		move = lambda f: f.replace('rtl/', '$(ECO_DIR)/rtl/', 1).replace('tb/', '$(ECO_DIR)/tb/', 1); \
		d['files'] = [move(f) for f in d['files']]; d['bench']['files'] = [move(f) for f in d['bench']['files']]; \
		d['model'] = move(d['model']); json.dump(d, open('$@', 'w'), indent=2)"

eco-sources: $(ECO_DIR)/patched $(ECO_DIR)/design.json

# SYNTHESIS OF THE PATCHED RTL
$(ECO_DIR)/synth/$(FLOW_TOP).v: $(ECO_DIR)/patched tools/synth.tcl tools/tools.mk constraints/flow.sdc constraints/kolyma_dba.sdc
	@mkdir -p $(ECO_DIR)/synth
	$(SYNTH_RUN) $(FLOW_TOP) $(TENANTS) $(ECO_DIR)/synth constraints/flow.sdc $(ECO_RTL) > $(ECO_DIR)/synth/log.txt 2>&1 \
		|| { tail -20 $(ECO_DIR)/synth/log.txt; rm -f $@; exit 1; }

eco-synth: $(ECO_DIR)/synth/$(FLOW_TOP).v

# PLAN
# Changed endpoints, their cones and the dead gates, from the two netlists.
$(ECO_DIR)/plan.tcl: $(ECO_DIR)/synth/$(FLOW_TOP).v $(ECO_START_FINAL)/$(FLOW_TOP).v $(ECO_START_FINAL)/$(FLOW_TOP).def \
		eco/functional_eco.py
	python3 eco/functional_eco.py --start $(ECO_START_FINAL)/$(FLOW_TOP).v --start-def $(ECO_START_FINAL)/$(FLOW_TOP).def \
		--new $< $(addprefix --liberty ,$(ECO_LIBERTY)) --ignore-output 'scan_out*' --jobs $(FLOW_THREADS) \
		--tcl $@.new --report $(ECO_DIR)/plan.json > $(ECO_DIR)/plan.log 2>&1 || { cat $(ECO_DIR)/plan.log; exit 1; }
	@cat $(ECO_DIR)/plan.log
	mv $@.new $@

eco-plan: $(ECO_DIR)/plan.tcl

# LAYOUT
$(ECO_ROUTED): $(ECO_DIR)/plan.tcl $(ECO_START) eco/functional_eco.tcl eco/scan_insert.tcl $(ECO_EXTRACTION) \
		$(FLOW_COMMON) flow/settings.tcl flow/extraction.tcl flow/scan.tcl
	@mkdir -p $(ECO_FLOW)/reports
	$(ECO_ENV) FLOW_IN=$(ECO_START) FLOW_OUT=$@ ECO_PLAN=$< ECO_EXTRACTION=$(ECO_EXTRACTION) \
		$(PNR_RUN) eco/functional_eco.tcl > $(ECO_FLOW)/10_functional_eco.log 2>&1 \
		|| { tail -20 $(ECO_FLOW)/10_functional_eco.log; rm -f $@; exit 1; }
	@head -12 $(ECO_FLOW)/reports/eco.txt

eco: $(ECO_ROUTED)

# The ECO lists its chain lengths as the placement report does.
ECO_SCAN_REPORT := $(ECO_FLOW)/reports/eco_scan.txt

$(ECO_SCAN_REPORT): $(ECO_ROUTED)
	@test -f $@ || { echo "no $@ from the ECO"; exit 1; }

$(ECO_FINAL)/$(FLOW_TOP).def: $(ECO_ROUTED) flow/write_def.tcl
	@mkdir -p $(@D)
	$(ECO_ENV) FLOW_IN=$< FLOW_OUT=$@ $(PNR_RUN) flow/write_def.tcl > $@.log 2>&1

$(ECO_FINAL)/$(FLOW_TOP).v: $(ECO_ROUTED) flow/write_netlist.tcl flow/settings.tcl
	@mkdir -p $(@D)
	$(ECO_ENV) FLOW_IN=$< FLOW_OUT=$@ $(PNR_RUN) flow/write_netlist.tcl > $@.log 2>&1

$(ECO_FINAL)/$(FLOW_TOP).gds: $(ECO_FINAL)/$(FLOW_TOP).def flow/merge_gds.py
	$(GDS_RUN) flow/merge_gds.py $< $@ > $@.log 2>&1 || { cat $@.log; rm -f $@; exit 1; }

eco-final: $(ECO_FINAL)/$(FLOW_TOP).def $(ECO_FINAL)/$(FLOW_TOP).v $(ECO_FINAL)/$(FLOW_TOP).gds

# PICTURE OF THE ECO
# The ECO's final layout over the release's, with the added cells in red and
# the removed ones in blue.
ECO_SRAM_LEFS = $(foreach size,256x32 256x64 512x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)

$(ECO_FINAL)/$(FLOW_TOP)_eco.png: $(ECO_START_FINAL)/$(FLOW_TOP).def $(ECO_FINAL)/$(FLOW_TOP).def eco/eco_image.py
	python3 eco/eco_image.py $(ECO_START_FINAL)/$(FLOW_TOP).def $(ECO_FINAL)/$(FLOW_TOP).def $@ $(addprefix --lef ,$(ECO_SRAM_LEFS))

eco-image: $(ECO_FINAL)/$(FLOW_TOP)_eco.png

# PATCHED BENCH
# The bench of the patched copy, as sign-off runs it, and the review's map at
# eight tenants, which sign-off cannot run because its bench overrides no
# parameter.
eco-bench: eco-sources
	$(SIGNOFF_RUN) $(ECO_SIGNOFF) --only lock,design,bench --out $(ECO_DIR)/signoff/bench

# EQUIVALENCE
# The patched RTL against its synthesis, and that netlist against the ECO's
# routed netlist, in the steps of the release's proof. FLOW_RTL must stay the
# release's, or the ECO's start would be synthesized again from the patch.
ECO_EQ = $(MAKE) --no-print-directory $(ECO_PIN) EQ_DIR=$(ECO_DIR)/eq EQ_SYNTH=$(ECO_DIR)/synth/$(FLOW_TOP).v \
	EQ_STAGES=$(ECO_DIR)/synth/stages EQ_ROUTED=$(ECO_FINAL)/$(FLOW_TOP).v EQ_RTL="$(ECO_RTL)"

eco-equivalence: $(ECO_DIR)/synth/$(FLOW_TOP).v $(ECO_FINAL)/$(FLOW_TOP).v
	$(ECO_EQ) $(ECO_DIR)/eq/rtl.txt $(ECO_DIR)/eq/route.txt
	@cat $(ECO_DIR)/eq/rtl.txt $(ECO_DIR)/eq/route.txt

# MUTANT PROOFS ON THE PATCHED RTL
# The release's proofs and fault cases, with the sources, the mutated copies
# and the job files taken from the patched copy.
ECO_FORMAL := $(ECO_DIR)/formal
ECO_FORMAL_JOBS := $(patsubst tests/formal/%,$(ECO_FORMAL)/sby/%,$(wildcard tests/formal/*.sby))
ECO_FORMAL_RUN = $(MAKE) --no-print-directory $(ECO_PIN) FORMAL_SOURCES="$(ECO_RTL)" FORMAL_BUILD=$(ECO_FORMAL) \
	FORMAL_SBY=$(ECO_FORMAL)/sby

$(ECO_FORMAL)/sby/%.sby: tests/formal/%.sby $(ECO_DIR)/patched
	@mkdir -p $(@D)
	sed -e 's|^rtl/|$(ECO_DIR)/rtl/|' -e 's|build/formal/|$(ECO_FORMAL)/|' $< > $@

eco-mutant-proofs: $(ECO_FORMAL_JOBS)
	$(ECO_FORMAL_RUN) mutant-proofs

eco-mutant-proofs-fault: $(ECO_FORMAL_JOBS)
	$(ECO_FORMAL_RUN) mutant-proofs-fault

# RESET PATHS INTO THE SRAMS
# With test_mode held low, no path from rst_n or ring_rst_n may reach an SRAM
# input without passing a data input of a flop on the SRAM clock, and the
# core reset's last synchronizer stage must hold every SRAM enable low as
# data. The release 1.0 netlist must fail it.
RESET_PATHS = python3 eco/reset_paths.py $(addprefix --liberty ,$(ECO_LIBERTY)) --reset rst_n --reset ring_rst_n \
	--hold test_mode=0 --entry 'u_core_reset_sync.release_stage[1]' --enable A_MEN --enable A_BIST_MEN

eco-reset-paths: $(ECO_FINAL)/$(FLOW_TOP).v eco/reset_paths.py eco/functional_eco.py
	@mkdir -p $(ECO_DIR)/checks
	$(call run_check,$(RESET_PATHS) $<,$(ECO_DIR)/checks/reset_paths.txt,Reset paths of)

eco-reset-paths-fault: $(ECO_START_FINAL)/$(FLOW_TOP).v eco/reset_paths.py eco/functional_eco.py
	@mkdir -p $(ECO_DIR)/checks/faults
	$(call expect_failure,$(RESET_PATHS) $<,$(ECO_DIR)/checks/faults/reset_paths.txt,RESET PATHS)

# EIGHT TENANTS
# The review's map at TENANTS = 8 and BURST_LIMIT 8 must close below
# CYCLE_BUDGET. Release 1.0 reaches the forced close.
ECO_REFILL_RUN = $(SIM_RUN) $(FOUR_STATE_SOURCES) $(1) $(ECO_DIR)/tb/kd_model.sv $(ECO_DIR)/tb/kd_refill_map_tb.sv \
	--top kd_refill_map_tb --seed 1

eco-bench-8: $(ECO_DIR)/patched
	$(call run_check,$(call ECO_REFILL_RUN,$(ECO_RTL)),$(ECO_DIR)/checks/refill_map_8.txt,FIGURE)
	@grep -q '^REFILL MAP PASS' $(ECO_DIR)/checks/refill_map_8.txt

eco-bench-8-fault: $(ECO_DIR)/patched
	@mkdir -p $(ECO_DIR)/checks/faults
	@if $(call ECO_REFILL_RUN,$(FLOW_RTL)) > $(ECO_DIR)/checks/faults/refill_map_8.txt 2>&1; then \
		cat $(ECO_DIR)/checks/faults/refill_map_8.txt; echo "refill map passed on the release RTL"; exit 1; fi
	@grep 'REFILL MAP FAIL' $(ECO_DIR)/checks/faults/refill_map_8.txt
	@echo "REFILL MAP: failed on the release RTL, as it must"

# FLOORPLAN RULES ON THE ECO DATABASE
# Run here rather than through the flow's target, whose DEF rule would pull
# the whole flow into the ECO's folder.
ECO_RULES := $(ECO_FLOW)/reports/floorplan_rules.txt

$(ECO_RULES): $(ECO_FINAL)/$(FLOW_TOP).def scripts/floorplan_rules.tcl
	@mkdir -p $(@D)
	FLOW_IN=$< $(CHECK_RUN) scripts/floorplan_rules.tcl > $@.new 2>&1 || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	@cat $@

eco-floorplan-rules: $(ECO_RULES)

eco-floorplan-rules-fault: $(ECO_FINAL)/$(FLOW_TOP).def scripts/floorplan_rules.tcl tests/cases/floorplan_rules_faults.tcl
	@mkdir -p $(ECO_FLOW)/reports
	@if FLOW_IN=$< RULES_EDIT=tests/cases/floorplan_rules_faults.tcl $(CHECK_RUN) scripts/floorplan_rules.tcl \
		> $(ECO_FLOW)/reports/floorplan_rules_fault.txt 2>&1; then \
		cat $(ECO_FLOW)/reports/floorplan_rules_fault.txt; echo "floorplan rules passed on a bad input"; exit 1; fi
	@for rule in supply_inside clock_wires; do \
		grep "^FAIL $$rule:" $(ECO_FLOW)/reports/floorplan_rules_fault.txt || \
		{ tail -20 $(ECO_FLOW)/reports/floorplan_rules_fault.txt; echo "rule $$rule did not fail on the bad input"; exit 1; }; done
	@echo "floorplan rules: failed on the bad input, as they must"

# THE PROJECT'S CHECKS ON THE ECO DATABASE
# The release's checks, pointed at the ECO's database, netlist, RTL and
# sign-off run, with the chain lengths that the ECO reports.
ECO_RUN := build/signoff/kolyma_dba-eco
ECO_CHECKS = $(MAKE) --no-print-directory $(ECO_PIN) CHECK_DIR=$(ECO_DIR)/checks EM_RUN=$(ECO_RUN) \
	EM_LAYOUT=$(ECO_FINAL)/$(FLOW_TOP).def UTILIZATION_LAYOUT=$(ECO_FINAL)/$(FLOW_TOP).def \
	CLOCK_LAYOUT=$(ECO_ROUTED) SCAN_DATABASE=$(ECO_ROUTED) SCAN_REPORT=$(ECO_SCAN_REPORT) FOUR_STATE_RTL="$(ECO_RTL)" \
	CORRELATION_LAYOUT=$(ECO_ROUTED) CORRELATION_DEF=$(ECO_FINAL)/$(FLOW_TOP).def \
	$(if $(ECO_EXTRACTION),CORRELATION_SETTINGS=$(ECO_EXTRACTION))

eco-checks: eco-final eco-sources
	status=0; \
	$(ECO_CHECKS) -k checks || status=1; \
	$(MAKE) --no-print-directory eco-floorplan-rules || status=1; \
	$(MAKE) --no-print-directory eco-reset-paths eco-bench-8 eco-check-views || status=1; \
	exit $$status

eco-check-faults: eco-final eco-sources
	status=0; \
	$(ECO_CHECKS) -k check-faults || status=1; \
	$(MAKE) --no-print-directory eco-floorplan-rules-fault || status=1; \
	$(MAKE) --no-print-directory eco-reset-paths-fault eco-bench-8-fault eco-check-views-fault || status=1; \
	exit $$status

# HAND-OFF VIEWS OF RELEASE 1.1
# Built from the ECO database as the release's are from its own, and
# committed beside them under views/1.1.
ECO_VIEWS = $(MAKE) --no-print-directory $(ECO_PIN) VIEWS_DIR=$(ECO_DIR)/views VIEWS_DATABASE=$(ECO_ROUTED) FLOW_FINAL=$(ECO_FINAL) \
	VIEWS_COMMITTED=views/1.1 VIEWS_CHECK_DIR=$(ECO_DIR)/checks/views FLOW_SIGNOFF=$(ECO_SIGNOFF)

eco-views: eco-final
	$(ECO_VIEWS) views

eco-views-commit: eco-final
	$(ECO_VIEWS) views-commit

eco-check-views: eco-views
	$(ECO_VIEWS) check-views

eco-check-views-fault: eco-views
	$(ECO_VIEWS) check-views-fault
