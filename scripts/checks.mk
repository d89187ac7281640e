ifndef TOOLS_MK
include tools/tools.mk
endif

CHECK_DIR ?= build/checks
FLOW_DIR ?= build/flow
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MODELS := $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach size,256x32 256x64 512x64,$(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v)

.PHONY: checks check-faults utilization clock-skew clock-skew-slow clock-skew-fast electromigration scan-shift four-state \
	mbist-fault timing-correlation utilization-fault clock-skew-fault electromigration-fault scan-shift-fault \
	four-state-fault mbist-fault-fault gate-watch gate-watch-fault timing-correlation-fault extraction-fit power-report power-report-fault

checks: utilization clock-skew electromigration scan-shift four-state mbist-fault gate-watch timing-correlation

CHECK_FAULTS := utilization-fault clock-skew-fault electromigration-fault scan-shift-fault four-state-fault \
	mbist-fault-fault gate-watch-fault floorplan-rules-fault timing-correlation-fault power-report-fault

check-faults: $(CHECK_FAULTS)

# A fault target runs a check on a bad input. It passes only when the check
# fails with its own verdict line, so that a crash or a missing file does not
# count as the expected failure.
define expect_failure
	@mkdir -p $(dir $(2))
	@if $(1) > $(2) 2>&1; then cat $(2); echo "$(3) passed on a bad input"; exit 1; fi
	@grep -q '^$(3) FAIL' $(2) || { cat $(2); echo "$(3) did not fail with its own verdict"; exit 1; }
	@grep '^$(3) FAIL' $(2)
	@echo "$(3): failed on the bad input, as it must"
endef

# A check keeps its whole log, and its report starts at its title line.
define run_check
	@mkdir -p $(dir $(2))
	@$(1) > $(2).log 2>&1 || { sed -n '/^$(3)/,$$p' $(2).log | grep . || cat $(2).log; exit 1; }
	@sed -n '/^$(3)/,$$p' $(2).log > $(2)
	@cat $(2)
endef

# UTILIZATION
# The specification's 62%, within 2 points, of the placed core.
UTILIZATION_LAYOUT ?= $(FLOW_DIR)/5_place.def
UTILIZATION_BAR ?= 60:64

# A database is read by the session that wrote it, a DEF by OpenROAD.
UTILIZATION_RUN = $(if $(filter %.odb,$(UTILIZATION_LAYOUT)),$(PNR_RUN),$(CHECK_RUN))

utilization: $(UTILIZATION_LAYOUT) scripts/utilization.tcl flow/settings.tcl
	$(call run_check,CHECK_IN=$< UTILIZATION_BAR=$(UTILIZATION_BAR) $(UTILIZATION_RUN) scripts/utilization.tcl,$(CHECK_DIR)/utilization.txt,Utilization of)

utilization-fault: scripts/utilization.tcl tests/cases/utilization_overfull.def
	$(call expect_failure,CHECK_IN=tests/cases/utilization_overfull.def UTILIZATION_BAR=60:64 $(CHECK_RUN) scripts/utilization.tcl,$(CHECK_DIR)/faults/utilization.txt,UTILIZATION)

# SIGN-OFF RUN
# The run whose parasitics and supply currents the checks read.
EM_RUN ?= build/signoff/kolyma_dba

# CLOCK TREE
# CLOCK_PARASITICS is placement, global_routing or spef, to suit the
# database. The routed layout is judged with the slow-corner extraction of
# the sign-off run (EM_RUN below), which differs from the flow's own.
CLOCK_LAYOUT ?= $(FLOW_DIR)/9_eco.odb
CLOCK_PARASITICS ?= spef
CLOCK_SPEF_slow ?= $(EM_RUN)/parasitics/slow_1p08V_125C.spef
CLOCK_SPEF_fast ?= $(EM_RUN)/parasitics/fast_1p32V_m40C.spef

clock-skew: clock-skew-slow clock-skew-fast

# Phony targets take no pattern rule, so each corner gets its own.
define clock_skew_corner
clock-skew-$(1): $(CLOCK_LAYOUT) scripts/clock_skew.tcl constraints/func.sdc constraints/kolyma_dba.sdc
	$$(call run_check,CHECK_IN=$$< CLOCK_CORNER=$(1) CLOCK_PARASITICS=$(CLOCK_PARASITICS) CLOCK_SPEF=$(CLOCK_SPEF_$(1)) \
		$(PNR_RUN) scripts/clock_skew.tcl,$(CHECK_DIR)/clock_skew_$(1).txt,Clock clk at)
endef
$(foreach corner,slow fast,$(eval $(call clock_skew_corner,$(corner))))

clock-skew-fault: $(CLOCK_LAYOUT) scripts/clock_skew.tcl tests/cases/clock_skew_detour.tcl
	$(call expect_failure,CHECK_IN=$< CLOCK_EDIT=tests/cases/clock_skew_detour.tcl $(PNR_RUN) scripts/clock_skew.tcl,$(CHECK_DIR)/faults/clock_skew.txt,CLOCK SKEW)

# SUPPLY ELECTROMIGRATION
# Currents come from the ir check of a sign-off run, on the layout that it
# was given.
EM_LAYOUT ?= $(FLOW_DIR)/final/kolyma_dba.def

electromigration: scripts/electromigration.py
	$(call run_check,python3 scripts/electromigration.py --def $(EM_LAYOUT) $(wildcard $(EM_RUN)/ir/*.current.csv),$(CHECK_DIR)/electromigration.txt,)

electromigration-fault: scripts/electromigration.py
	python3 scripts/electromigration.py --def tests/cases/em_grid.def tests/cases/em_good/VDD.current.csv
	$(call expect_failure,python3 scripts/electromigration.py --def tests/cases/em_grid.def tests/cases/em_over/VDD.current.csv,$(CHECK_DIR)/faults/electromigration.txt,ELECTROMIGRATION)
	@echo "# A slanted segment across a tap's pad, link and strap is judged at the 4 um link"
	python3 scripts/electromigration.py --def tests/cases/em_finger.def tests/cases/em_finger_good/VDD.current.csv
	$(call expect_failure,python3 scripts/electromigration.py --def tests/cases/em_finger.def tests/cases/em_finger_over/VDD.current.csv,$(CHECK_DIR)/faults/electromigration_finger.txt,ELECTROMIGRATION)
	grep -q 'TopMetal2 at 50.00 45.00 to 51.60 90.00, 4.00 um wide' $(CHECK_DIR)/faults/electromigration_finger.txt
	$(call expect_failure,python3 scripts/electromigration.py --def tests/cases/em_finger.def tests/cases/em_finger_off/VDD.current.csv,$(CHECK_DIR)/faults/electromigration_off.txt,ELECTROMIGRATION)
	grep -q '1 TopMetal2 segments on no shape' $(CHECK_DIR)/faults/electromigration_off.txt

# POWER INTEGRITY REPORT
# The tables of the power integrity note, from the power and ir checks of the
# same sign-off run and layout as the electromigration check. POWER_LABEL
# names the run and commit in the title.
POWER_LABEL ?= $(EM_RUN)

power-report: scripts/power_integrity.py scripts/electromigration.py
	$(call run_check,python3 scripts/power_integrity.py $(EM_RUN) --def $(EM_LAYOUT) --label "$(POWER_LABEL)",$(CHECK_DIR)/power_integrity.txt,Power integrity of)

# The bad input is a folder with currents but no report of a sign-off run.
power-report-fault: scripts/power_integrity.py
	$(call expect_failure,python3 scripts/power_integrity.py tests/cases/em_good --def tests/cases/em_grid.def,$(CHECK_DIR)/faults/power_integrity.txt,POWER INTEGRITY)

# SCAN SHIFT
# The netlist is written from the placed database, where the chains are
# stitched, and simulated with cell models that Yosys builds from the kit's
# Liberty. The clock gate has no function there and takes its own model.
SCAN_DATABASE ?= $(FLOW_DIR)/9_eco.odb
SCAN_REPORT ?= $(FLOW_DIR)/reports/place.txt
SCAN_DIR := $(CHECK_DIR)/scan
SCAN_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SCAN_SOURCES := $(SCAN_DIR)/cells.v scripts/models/sg13g2_slgcp_1.v $(SRAM_MODELS)
VERILATOR_RUN = verilator --binary --timing -j $(FLOW_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	-DFUNCTIONAL --x-assign unique --x-initial unique --top-module scan_shift_tb

$(SCAN_DIR)/netlist.v: $(SCAN_DATABASE) scripts/scan_netlist.tcl
	@mkdir -p $(@D)
	CHECK_IN=$< CHECK_OUT=$@ $(PNR_RUN) scripts/scan_netlist.tcl > $@.log 2>&1 || { cat $@.log; exit 1; }

$(SCAN_DIR)/cells.v: $(SCAN_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@" > $@.log 2>&1 || { cat $@.log; exit 1; }

# The faulty copy feeds chain 3 from scan_in[4]. It must differ from the
# netlist, or the fault would be tested on a good chain.
$(SCAN_DIR)/rewired.v: $(SCAN_DIR)/netlist.v tests/cases/scan_rewire.sed
	sed -f tests/cases/scan_rewire.sed $< > $@
	@if cmp -s $< $@; then echo "scan_rewire.sed changed nothing in $<"; rm $@; exit 1; fi

$(SCAN_DIR)/%/scan_shift: $(SCAN_DIR)/%.v $(SCAN_SOURCES) scripts/scan_shift_tb.sv
	@mkdir -p $(@D)
	$(VERILATOR_RUN) -Mdir $(@D) -o scan_shift $(SCAN_SOURCES) $< scripts/scan_shift_tb.sv > $(@D)/build.log 2>&1 \
		|| { tail -40 $(@D)/build.log; exit 1; }

# The flow lists the chain lengths on one line of its placement report.
scan_lengths = lengths=$$(sed -n 's/^scan_chains //p' $(SCAN_REPORT) | tr ' ' ,); \
	test -n "$$lengths" || { echo "SCAN SHIFT FAIL: no scan_chains line in $(SCAN_REPORT)"; exit 1; };

scan-shift: $(SCAN_DIR)/netlist/scan_shift $(SCAN_REPORT)
	@mkdir -p $(SCAN_DIR)
	@$(scan_lengths) $< +verilator+rand+reset+2 +verilator+seed+1 +chain_lengths=$$lengths > $(SCAN_DIR)/shift.txt 2>&1 \
		|| { cat $(SCAN_DIR)/shift.txt; exit 1; }
	@cat $(SCAN_DIR)/shift.txt

scan-shift-fault: $(SCAN_DIR)/rewired/scan_shift $(SCAN_REPORT)
	$(call expect_failure,$(scan_lengths) $< +verilator+rand+reset+2 +verilator+seed+1 +chain_lengths=$$lengths,$(CHECK_DIR)/faults/scan_shift.txt,SCAN SHIFT)

# FOUR-STATE RESET
# The RTL runs in the simulator from unknown, with small models of the two
# kit cells that it instantiates and the kit's SRAM models.
FOUR_STATE_DIR := $(CHECK_DIR)/four_state
FOUR_STATE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FOUR_STATE_SOURCES := +define+FUNCTIONAL scripts/models/sg13g2_slgcp_1.v scripts/models/sg13g2_mux2_2.v $(SRAM_MODELS)

# The folder above the RTL (empty for the release, build/eco/ for a patched
# copy), which a faulty copy repeats so that the same file list finds it.
FOUR_STATE_ROOT = $(patsubst %rtl/,%,$(dir $(firstword $(FOUR_STATE_RTL))))

four-state: $(FOUR_STATE_RTL) scripts/four_state_tb.sv
	$(call run_check,$(SIM_RUN) $(FOUR_STATE_SOURCES) $(FOUR_STATE_RTL) scripts/four_state_tb.sv --top four_state_tb --seed 1,$(FOUR_STATE_DIR)/report.txt,)

# The faulty copy of the RTL leaves map_last out of the map builder's reset.
four-state-fault: $(FOUR_STATE_RTL) scripts/four_state_tb.sv tests/cases/four_state_map_last_reset.patch
	rm -rf $(FOUR_STATE_DIR)/faulty
	mkdir -p $(FOUR_STATE_DIR)/faulty
	mkdir -p $(FOUR_STATE_DIR)/faulty/$(FOUR_STATE_ROOT)
	cp -r $(FOUR_STATE_ROOT)rtl $(FOUR_STATE_DIR)/faulty/$(FOUR_STATE_ROOT)
	patch -s -p1 -d $(FOUR_STATE_DIR)/faulty/$(FOUR_STATE_ROOT) < tests/cases/four_state_map_last_reset.patch
	$(call expect_failure,$(SIM_RUN) $(FOUR_STATE_SOURCES) $(addprefix $(FOUR_STATE_DIR)/faulty/,$(FOUR_STATE_RTL)) scripts/four_state_tb.sv --top four_state_tb --seed 1,$(CHECK_DIR)/faults/four_state.txt,FOUR STATE)

# MEMORY BIST FAULTS
# BIST runs through the TAP on the same sources as the four-state check,
# once fault-free and once with a stuck-at bit planted in an SRAM model of
# each size.
MBIST_FAULT_DIR := $(CHECK_DIR)/mbist_fault
MBIST_FAULT_RUN = $(SIM_RUN) $(FOUR_STATE_SOURCES) $(addprefix $(1),$(FOUR_STATE_RTL)) scripts/mbist_fault_tb.sv \
	--top mbist_fault_tb --seed 1

mbist-fault: $(FOUR_STATE_RTL) scripts/mbist_fault_tb.sv
	$(call run_check,$(call MBIST_FAULT_RUN,),$(MBIST_FAULT_DIR)/report.txt,Memory BIST fault runs)

# The faulty copy of the RTL holds the armed flag of every collar at 0, so
# each clock of a run clears the fail bit.
mbist-fault-fault: $(FOUR_STATE_RTL) scripts/mbist_fault_tb.sv tests/cases/mbist_collar_armed.patch
	rm -rf $(MBIST_FAULT_DIR)/faulty
	mkdir -p $(MBIST_FAULT_DIR)/faulty
	mkdir -p $(MBIST_FAULT_DIR)/faulty/$(FOUR_STATE_ROOT)
	cp -r $(FOUR_STATE_ROOT)rtl $(MBIST_FAULT_DIR)/faulty/$(FOUR_STATE_ROOT)
	patch -s -p1 -d $(MBIST_FAULT_DIR)/faulty/$(FOUR_STATE_ROOT) < tests/cases/mbist_collar_armed.patch
	$(call expect_failure,$(call MBIST_FAULT_RUN,$(MBIST_FAULT_DIR)/faulty/),$(CHECK_DIR)/faults/mbist_fault.txt,MBIST FAULT)

# CLOCK GATES BETWEEN MAPS
# Every bench run again, in a build that binds tb/kd_gate_watch.sv into each
# clock gate cell. From the end of a map to the next frame_sync no gate may
# pass an edge. Sign-off's bench may not reach inside the block, so this build
# is the project's own. The faulty copy of the RTL holds every walk gate open.
GATE_WATCH_DIR := $(CHECK_DIR)/gate_watch
GATE_WATCH_BENCH = $(addprefix $(FOUR_STATE_ROOT)tb/,kd_model.sv kolyma_dba_tb.sv kd_gate_watch.sv)
GATE_WATCH_BUILD = verilator --binary --timing -j $(FLOW_THREADS) -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	--timescale 1ns/1ps --top-module kolyma_dba_tb -Mdir $(1) -o bench \
	scripts/models/sg13g2_slgcp_1.v scripts/models/sg13g2_mux2_2.v $(SRAM_MODELS) $(2) $(GATE_WATCH_BENCH) \
	> $(1)/build.log 2>&1 || { tail -40 $(1)/build.log; exit 1; }

gate-watch: $(FOUR_STATE_RTL) $(GATE_WATCH_BENCH) scripts/gate_watch.py
	@mkdir -p $(GATE_WATCH_DIR)/good
	$(call GATE_WATCH_BUILD,$(GATE_WATCH_DIR)/good,$(FOUR_STATE_RTL))
	$(call run_check,python3 scripts/gate_watch.py $(GATE_WATCH_DIR)/good/bench,$(GATE_WATCH_DIR)/report.txt,)

gate-watch-fault: $(FOUR_STATE_RTL) $(GATE_WATCH_BENCH) scripts/gate_watch.py tests/cases/walk_gate_open.sed
	rm -rf $(GATE_WATCH_DIR)/faulty
	mkdir -p $(GATE_WATCH_DIR)/faulty/$(FOUR_STATE_ROOT)
	cp -r $(FOUR_STATE_ROOT)rtl $(GATE_WATCH_DIR)/faulty/$(FOUR_STATE_ROOT)
	sed -E -i -f tests/cases/walk_gate_open.sed $(GATE_WATCH_DIR)/faulty/$(FOUR_STATE_ROOT)rtl/kd_tenant_context.sv
	@if cmp -s $(FOUR_STATE_ROOT)rtl/kd_tenant_context.sv $(GATE_WATCH_DIR)/faulty/$(FOUR_STATE_ROOT)rtl/kd_tenant_context.sv; then \
		echo "walk_gate_open.sed changed nothing"; exit 1; fi
	$(call GATE_WATCH_BUILD,$(GATE_WATCH_DIR)/faulty,$(addprefix $(GATE_WATCH_DIR)/faulty/,$(FOUR_STATE_RTL)))
	$(call expect_failure,python3 scripts/gate_watch.py $(GATE_WATCH_DIR)/faulty/bench,$(CHECK_DIR)/faults/gate_watch.txt,GATE WATCH)

# TIMING CORRELATION
# The flow's extraction and timing, one mode and corner a session, against
# the slack of a sign-off run on the same layout. The run must hold the
# parasitics and slack checks, and its layout must be the one routed in
# CORRELATION_LAYOUT. CORRELATION_SETTINGS, empty for release 1.0, names a
# Tcl file sourced after the flow's extraction settings, as the ECO stage
# sources its own. A new value does not remake SPEF that is already there,
# so each setting needs a CHECK_DIR of its own.
CORRELATION_RUN ?= $(EM_RUN)
CORRELATION_LAYOUT ?= $(FLOW_ROUTED)
CORRELATION_SETTINGS ?=
CORRELATION_BAR ?= 0.020
CORRELATION_DIR := $(CHECK_DIR)/timing_correlation
CORRELATION_MODES := func shift mbist
CORRELATION_CORNERS := slow fast
CORRELATION_TIMING = $(foreach mode,$(CORRELATION_MODES),$(foreach corner,$(CORRELATION_CORNERS),$(1)/$(mode)_$(corner).tsv))
CORRELATION_TABLE = python3 scripts/timing_correlation.py --signoff $(CORRELATION_RUN) --bar $(CORRELATION_BAR) \
	--modes "$(CORRELATION_MODES)" --corners "$(CORRELATION_CORNERS)"

$(CORRELATION_DIR)/%/flow.spef: $(CORRELATION_LAYOUT) scripts/correlation_extraction.tcl flow/settings.tcl flow/extraction.tcl \
		$(CORRELATION_SETTINGS)
	@mkdir -p $(@D)
	CHECK_IN=$< CHECK_OUT=$@ CORRELATION_SETTINGS=$(CORRELATION_SETTINGS) CORRELATION_EDIT=$(CORRELATION_EDIT_$*) \
		FLOW_THREADS=$(FLOW_THREADS) $(PNR_RUN) scripts/correlation_extraction.tcl > $@.log 2>&1 || { cat $@.log; rm -f $@; exit 1; }

.PRECIOUS: $(CORRELATION_DIR)/%/flow.spef

define correlation_timing
$(CORRELATION_DIR)/%/$(1)_$(2).tsv: $(CORRELATION_LAYOUT) $(CORRELATION_DIR)/%/flow.spef scripts/timing_correlation.tcl \
		constraints/$(1).sdc constraints/kolyma_dba.sdc
	CHECK_IN=$$< CHECK_OUT=$$@ CORRELATION_MODE=$(1) CORRELATION_CORNER=$(2) CORRELATION_SPEF=$$(@D)/flow_$(2).spef \
		FLOW_THREADS=$(FLOW_THREADS) $(PNR_RUN) scripts/timing_correlation.tcl > $$@.log 2>&1 || { cat $$@.log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(CORRELATION_MODES),$(foreach corner,$(CORRELATION_CORNERS),$(eval $(call correlation_timing,$(mode),$(corner)))))

timing-correlation: $(call CORRELATION_TIMING,$(CORRELATION_DIR)/flow) scripts/timing_correlation.py
	$(call run_check,$(CORRELATION_TABLE) --flow $(CORRELATION_DIR)/flow,$(CHECK_DIR)/timing_correlation.txt,Timing correlation of)

# The faulty extraction takes the platform's via resistance of 2 ohms a cut,
# a tenth of the technology LEF's.
CORRELATION_EDIT_platform_vias := tests/cases/correlation_platform_vias.tcl

timing-correlation-fault: $(call CORRELATION_TIMING,$(CORRELATION_DIR)/platform_vias) scripts/timing_correlation.py
	$(call expect_failure,$(CORRELATION_TABLE) --flow $(CORRELATION_DIR)/platform_vias,$(CHECK_DIR)/faults/timing_correlation.txt,TIMING CORRELATION)

# EXTRACTION FIT
# Fits the layer scales of flow/settings.tcl afresh: the flow's extraction
# with the scales left out, net by net against the slow-corner SPEF of the
# sign-off run, over the routed DEF that the run read. With
# EXTRACTION_FIT_LENGTH above 0 (um), each layer is fitted on the nets that
# run at least that far, and mostly, on it. Release 1.0's scales are the fit
# over all nets.
CORRELATION_EDIT_unit := scripts/extraction_unit.tcl
CORRELATION_DEF ?= $(FLOW_DIR)/final/kolyma_dba.def
EXTRACTION_FIT_LENGTH ?= 0

extraction-fit: $(CORRELATION_DIR)/unit/flow.spef scripts/extraction_fit.py
	python3 scripts/extraction_fit.py --signoff $(CORRELATION_RUN)/parasitics/slow_1p08V_125C.spef \
		--flow $(CORRELATION_DIR)/unit/flow_slow.spef --def $(CORRELATION_DEF) \
		--lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef --length $(EXTRACTION_FIT_LENGTH)
