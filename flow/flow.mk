ifndef TOOLS_MK
include tools/tools.mk
endif

FLOW_DIR ?= build/flow
FLOW_TOP ?= kolyma_dba
TENANTS ?= 7
FLOW_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SIGNOFF ?= signoff/kolyma_dba.toml

FLOW_HASH := $(FLOW_DIR)/hash
FLOW_COMMON := flow/setup.tcl constraints/flow.sdc constraints/kolyma_dba.sdc
FLOW_ENV = FLOW_THREADS=$(FLOW_THREADS) FLOW_REPORTS=$(FLOW_DIR)/reports

.PHONY: synth floorplan grid scan place cts groute route eco final layout-image route-image supply-image congestion-image floorplan-rules \
	floorplan-rules-fault early flow-clean
FLOW_FINAL := $(FLOW_DIR)/final
FLOW_ROUTED := $(FLOW_DIR)/9_eco.odb
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
grid: $(FLOW_DIR)/3_grid.odb
scan: $(FLOW_DIR)/4_scan.odb
place: $(FLOW_DIR)/5_place.odb
cts: $(FLOW_DIR)/6_cts.odb
groute: $(FLOW_DIR)/7_groute.odb
route: $(FLOW_DIR)/8_route.odb
eco: $(FLOW_DIR)/9_eco.odb
final: $(FLOW_FINAL)/$(FLOW_TOP).def $(FLOW_FINAL)/$(FLOW_TOP).gds $(FLOW_FINAL)/$(FLOW_TOP).v
layout-image: $(FLOW_DIR)/5_place.png
route-image: $(FLOW_FINAL)/$(FLOW_TOP).png
supply-image: $(FLOW_FINAL)/$(FLOW_TOP)_supply.png
congestion-image: $(FLOW_DIR)/reports/congestion.png
floorplan-rules: $(FLOW_DIR)/reports/floorplan_rules.txt

# CONTENT HASHES
# Each stage hangs on a hash of what it reads. The hash file is rewritten
# only when the hash changes, so a stage reruns when its inputs' content
# changes and not when a file is merely touched or rebuilt alike.
# A stage also hashes the sections of flow/settings.tcl that it reads, so
# that a clock tree setting does not redo the floorplan.
define stage_hash
$(FLOW_HASH)/$(1).sha: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); \
	   awk -v want='|KIT AND MACROS|$(4)|' '/^# [A-Z][A-Z ]+$$$$/ {keep = index(want, "|" substr($$$$0, 3) "|") > 0} keep' \
	   flow/settings.tcl; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
FORCE:

$(eval $(call stage_hash,synth,tools/synth.tcl tools/tools.mk constraints/flow.sdc constraints/kolyma_dba.sdc $(FLOW_RTL),$(FLOW_TOP) $(TENANTS)))
$(eval $(call stage_hash,floorplan,$(FLOW_DIR)/1_synth.v flow/floorplan.tcl $(FLOW_COMMON),,FLOORPLAN|PINS))
$(eval $(call stage_hash,grid,$(FLOW_DIR)/2_floorplan.odb flow/grid.tcl $(FLOW_COMMON),,GRID))
$(eval $(call stage_hash,scan,$(FLOW_DIR)/3_grid.odb flow/scan.tcl flow/scan_swap.tcl $(FLOW_COMMON),,SCAN))
$(eval $(call stage_hash,place,$(FLOW_DIR)/4_scan.odb flow/scan.tcl flow/scan_stitch.tcl flow/place.tcl $(FLOW_COMMON),,SCAN|PLACEMENT|ROUTING))
$(eval $(call stage_hash,cts,$(FLOW_DIR)/5_place.odb flow/clock_tree.tcl $(FLOW_COMMON),,PLACEMENT|CLOCK TREE))
$(eval $(call stage_hash,groute,$(FLOW_DIR)/6_cts.odb flow/global_route.tcl $(FLOW_COMMON),,PLACEMENT|ROUTING))
$(eval $(call stage_hash,route,$(FLOW_DIR)/7_groute.odb flow/detail_route.tcl flow/extraction.tcl $(FLOW_COMMON),,ROUTING|DETAILED ROUTING|EXTRACTION))
$(eval $(call stage_hash,eco,$(FLOW_DIR)/8_route.odb flow/eco.tcl flow/extraction.tcl $(FLOW_COMMON),,PLACEMENT|ROUTING|DETAILED ROUTING|EXTRACTION))
$(eval $(call stage_hash,image,$(FLOW_DIR)/5_place.def flow/image.tcl))
$(eval $(call stage_hash,rules,$(FLOW_FINAL)/$(FLOW_TOP).def scripts/floorplan_rules.tcl,,FLOORPLAN|PINS|SCAN|PLACEMENT))

# SYNTHESIS
$(FLOW_DIR)/1_synth.v: $(FLOW_HASH)/synth.sha
	@mkdir -p $(FLOW_DIR)/synth
	$(SYNTH_RUN) $(FLOW_TOP) $(TENANTS) $(FLOW_DIR)/synth constraints/flow.sdc $(FLOW_RTL) > $(FLOW_DIR)/synth/log.txt 2>&1
	cp $(FLOW_DIR)/synth/$(FLOW_TOP).v $@

# LAYOUT STAGES
# Each stage reads the last stage's database and writes its own, with a log
# beside it.
define layout_stage
$(FLOW_DIR)/$(1).odb: $(FLOW_HASH)/$(3).sha
	$(FLOW_ENV) FLOW_IN=$(2) FLOW_OUT=$$@ $(PNR_RUN) flow/$(4).tcl > $(FLOW_DIR)/$(1).log 2>&1
endef
$(eval $(call layout_stage,2_floorplan,$(FLOW_DIR)/1_synth.v,floorplan,floorplan))
$(eval $(call layout_stage,3_grid,$(FLOW_DIR)/2_floorplan.odb,grid,grid))
$(eval $(call layout_stage,4_scan,$(FLOW_DIR)/3_grid.odb,scan,scan_swap))
$(eval $(call layout_stage,5_place,$(FLOW_DIR)/4_scan.odb,place,place))
$(eval $(call layout_stage,6_cts,$(FLOW_DIR)/5_place.odb,cts,clock_tree))
$(eval $(call layout_stage,7_groute,$(FLOW_DIR)/6_cts.odb,groute,global_route))
$(eval $(call layout_stage,8_route,$(FLOW_DIR)/7_groute.odb,route,detail_route))
$(eval $(call layout_stage,9_eco,$(FLOW_DIR)/8_route.odb,eco,eco))

%.def: %.odb
	$(FLOW_ENV) FLOW_IN=$< FLOW_OUT=$@ $(PNR_RUN) flow/write_def.tcl > $@.log 2>&1

# FINAL VIEWS
# The database after the ECO stage as DEF for sign-off, the merged GDS and
# the netlist.
$(FLOW_FINAL)/$(FLOW_TOP).def: $(FLOW_ROUTED) flow/write_def.tcl
	@mkdir -p $(@D)
	$(FLOW_ENV) FLOW_IN=$< FLOW_OUT=$@ $(PNR_RUN) flow/write_def.tcl > $@.log 2>&1

$(FLOW_FINAL)/$(FLOW_TOP).v: $(FLOW_ROUTED) flow/write_netlist.tcl flow/settings.tcl
	@mkdir -p $(@D)
	$(FLOW_ENV) FLOW_IN=$< FLOW_OUT=$@ $(PNR_RUN) flow/write_netlist.tcl > $@.log 2>&1

$(FLOW_FINAL)/$(FLOW_TOP).gds: $(FLOW_FINAL)/$(FLOW_TOP).def flow/merge_gds.py
	$(GDS_RUN) flow/merge_gds.py $< $@ > $@.log 2>&1 || { cat $@.log; rm -f $@; exit 1; }

# CHECKS AND PICTURES
$(FLOW_DIR)/5_place.png: $(FLOW_HASH)/image.sha
	FLOW_IN=$(FLOW_DIR)/5_place.def FLOW_IMAGE=$@ FLOW_IMAGE_LAYERS="Metal2 Metal4" $(IMAGE_RUN) flow/image.tcl > $@.log 2>&1

$(FLOW_FINAL)/$(FLOW_TOP).png: $(FLOW_FINAL)/$(FLOW_TOP).def flow/image.tcl
	FLOW_IN=$< FLOW_IMAGE=$@ FLOW_IMAGE_LAYERS="Metal5" $(IMAGE_RUN) flow/image.tcl > $@.log 2>&1

# Global routing's overflow after its last round, over the macros.
SRAM_LEFS = $(foreach size,256x32 256x64 512x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef)
$(FLOW_DIR)/reports/congestion.png: $(FLOW_DIR)/7_groute.odb $(FLOW_FINAL)/$(FLOW_TOP).def scripts/congestion_map.py
	python3 scripts/congestion_map.py $(FLOW_DIR)/reports/congestion_second.rpt $(FLOW_FINAL)/$(FLOW_TOP).def $@ \
		--width 900 $(addprefix --lef ,$(SRAM_LEFS))

$(FLOW_FINAL)/$(FLOW_TOP)_supply.png: $(FLOW_FINAL)/$(FLOW_TOP).def flow/image.tcl
	FLOW_IN=$< FLOW_IMAGE=$@ FLOW_IMAGE_LAYERS="TopMetal1 TopMetal2" FLOW_IMAGE_SUPPLY=1 FLOW_IMAGE_WIDTH=900 $(IMAGE_RUN) flow/image.tcl > $@.log 2>&1

# The rules read the routed layout, since the supply and clock wire rules
# judge wires.
$(FLOW_DIR)/reports/floorplan_rules.txt: $(FLOW_HASH)/rules.sha
	@mkdir -p $(@D)
	FLOW_IN=$(FLOW_FINAL)/$(FLOW_TOP).def $(CHECK_RUN) scripts/floorplan_rules.tcl > $@.new 2>&1 || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@

# The faulty case adds a supply shape outside the die and a clock wire over
# a macro, and both rules must fail on it.
floorplan-rules-fault: $(FLOW_FINAL)/$(FLOW_TOP).def scripts/floorplan_rules.tcl tests/cases/floorplan_rules_faults.tcl
	@mkdir -p $(FLOW_DIR)/reports
	@if FLOW_IN=$< RULES_EDIT=tests/cases/floorplan_rules_faults.tcl $(CHECK_RUN) scripts/floorplan_rules.tcl \
		> $(FLOW_DIR)/reports/floorplan_rules_fault.txt 2>&1; then \
		cat $(FLOW_DIR)/reports/floorplan_rules_fault.txt; echo "floorplan rules passed on a bad input"; exit 1; fi
	@for rule in supply_inside clock_wires; do \
		grep "^FAIL $$rule:" $(FLOW_DIR)/reports/floorplan_rules_fault.txt || \
		{ tail -20 $(FLOW_DIR)/reports/floorplan_rules_fault.txt; echo "rule $$rule did not fail on the bad input"; exit 1; }; done
	@echo "floorplan rules: failed on the bad input, as they must"

early: $(FLOW_DIR)/5_place.def
	$(SIGNOFF_RUN) $(FLOW_SIGNOFF) --early $< --out $(FLOW_DIR)/early -j $(FLOW_THREADS)

flow-clean:
	rm -rf $(FLOW_DIR)/hash $(FLOW_DIR)/*.odb $(FLOW_DIR)/*.def $(FLOW_DIR)/*.spef $(FLOW_DIR)/*.rules $(FLOW_DIR)/*.log \
		$(FLOW_DIR)/1_synth.v $(FLOW_FINAL)
