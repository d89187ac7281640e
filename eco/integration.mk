ifndef TOOLS_MK
include tools/tools.mk
endif

# RELEASE 1.2: INTEGRATION ECO ON THE RELEASE 1.1 DATABASE
# Supply taps at the die edges, row ends kept inside the die, and the block's
# own fill. No cell changes function, so the release 1.1 synthesis stays the
# reference.
INT_DIR ?= build/integration
INT_FLOW := $(INT_DIR)/flow
INT_FINAL := $(INT_DIR)/final
INT_ECO := $(INT_FLOW)/11_integration_eco.odb
INT_ROUTED := $(INT_FLOW)/12_fill.odb
INT_SIGNOFF := signoff/kolyma_dba_integration.toml
INT_RUN := build/signoff/kolyma_dba-integration
INT_TAP_WIDTH := 10.0
INT_CHECK_DIR := $(INT_DIR)/checks
INT_ENV = FLOW_THREADS=$(FLOW_THREADS) FLOW_REPORTS=$(INT_FLOW)/reports

.PHONY: integration integration-final integration-images integration-views integration-views-commit integration-equivalence \
	integration-checks integration-check-faults integration-taps integration-taps-fault integration-boundary \
	integration-boundary-fault integration-density integration-report integration-fill-timing integration-fill-timing-fault integration-check-views integration-check-views-fault \
	integration-floorplan-rules integration-reset-paths integration-tap-share integration-tap-share-fault

# LAYOUT
$(INT_ECO): $(ECO_ROUTED) eco/integration_eco.tcl $(ECO_EXTRACTION) $(FLOW_COMMON) flow/settings.tcl flow/extraction.tcl
	@mkdir -p $(INT_FLOW)/reports
	$(INT_ENV) FLOW_IN=$(ECO_ROUTED) FLOW_OUT=$@ ECO_EXTRACTION=$(ECO_EXTRACTION) TAP_WIDTH=$(INT_TAP_WIDTH) \
		$(PNR_RUN) eco/integration_eco.tcl > $(INT_FLOW)/11_integration_eco.log 2>&1 \
		|| { tail -20 $(INT_FLOW)/11_integration_eco.log; rm -f $@; exit 1; }
	@head -14 $(INT_FLOW)/reports/integration.txt

$(INT_ROUTED): $(INT_ECO) flow/fill.tcl flow/settings.tcl
	$(INT_ENV) FLOW_IN=$< FLOW_OUT=$@ $(PNR_RUN) flow/fill.tcl > $(INT_FLOW)/12_fill.log 2>&1 \
		|| { tail -20 $(INT_FLOW)/12_fill.log; rm -f $@; exit 1; }
	@cat $(INT_FLOW)/reports/fill.txt

integration: $(INT_ROUTED)

$(INT_FINAL)/$(FLOW_TOP).def: $(INT_ROUTED) flow/write_def.tcl
	@mkdir -p $(@D)
	$(INT_ENV) FLOW_IN=$< FLOW_OUT=$@ $(PNR_RUN) flow/write_def.tcl > $@.log 2>&1

$(INT_FINAL)/$(FLOW_TOP).v: $(INT_ROUTED) flow/write_netlist.tcl flow/settings.tcl
	@mkdir -p $(@D)
	$(INT_ENV) FLOW_IN=$< FLOW_OUT=$@ $(PNR_RUN) flow/write_netlist.tcl > $@.log 2>&1

# Metal fill comes with the DEF. Activ fill is added to the merged GDS.
$(INT_FINAL)/$(FLOW_TOP)_metal.gds: $(INT_FINAL)/$(FLOW_TOP).def flow/merge_gds.py
	$(GDS_RUN) flow/merge_gds.py $< $@ > $@.log 2>&1 || { cat $@.log; rm -f $@; exit 1; }

$(INT_FINAL)/$(FLOW_TOP).gds: $(INT_FINAL)/$(FLOW_TOP)_metal.gds flow/frontend_fill.py
	$(GDS_RUN) flow/frontend_fill.py $< $@ > $@.log 2>&1 || { cat $@.log; rm -f $@; exit 1; }
	@cat $@.log

integration-final: $(INT_FINAL)/$(FLOW_TOP).def $(INT_FINAL)/$(FLOW_TOP).v $(INT_FINAL)/$(FLOW_TOP).gds

# DENSITY
# Global and window densities of each layer of the kit's density rules, on
# the release 1.1 GDS and on this one.
$(INT_DIR)/density/before.txt: $(ECO_FINAL)/$(FLOW_TOP).gds flow/density.py
	@mkdir -p $(@D)
	FLOW_THREADS=$(FLOW_THREADS) $(GDS_RUN) flow/density.py $< $(@D)/before.json > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

$(INT_DIR)/density/after.txt: $(INT_FINAL)/$(FLOW_TOP).gds flow/density.py
	@mkdir -p $(@D)
	FLOW_THREADS=$(FLOW_THREADS) $(GDS_RUN) flow/density.py $< $(@D)/after.json > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

integration-density: $(INT_DIR)/density/before.txt $(INT_DIR)/density/after.txt
	@echo "Density before (release 1.1)"; cat $(INT_DIR)/density/before.txt
	@echo "Density after (release 1.2)"; cat $(INT_DIR)/density/after.txt

# REPORT
# The ECO's edits and slacks, the fill, the densities before and after, and
# the flow's timing with the fill against sign-off's (the timing correlation
# of the project's checks) and the flow's timing with the fill.
INT_REPORT := $(INT_DIR)/integration_report.txt

$(INT_REPORT): $(INT_DIR)/density/before.txt $(INT_DIR)/density/after.txt $(INT_CHECK_DIR)/timing_correlation.txt \
		$(INT_CHECK_DIR)/fill_timing.txt
	{ echo "Integration ECO (release 1.2)"; echo; cat $(INT_FLOW)/reports/integration.txt; echo; \
	  echo "Fill"; cat $(INT_FLOW)/reports/fill.txt; echo; \
	  echo "Density before (release 1.1)"; cat $(INT_DIR)/density/before.txt; echo; \
	  echo "Density after (release 1.2)"; cat $(INT_DIR)/density/after.txt; echo; \
	  cat $(INT_CHECK_DIR)/timing_correlation.txt; echo; cat $(INT_CHECK_DIR)/fill_timing.txt; } > $@

# The five worst paths of each mode, setup at the slow corner and hold at
# the fast one, from the sign-off run's reports.
$(INT_CHECK_DIR)/worst_paths.txt: scripts/worst_paths.py FORCE
	@mkdir -p $(@D)
	python3 scripts/worst_paths.py $(INT_RUN) --label "sign-off run $(INT_RUN)" > $@

integration-report: $(INT_REPORT) $(INT_CHECK_DIR)/worst_paths.txt
	@cat $(INT_REPORT) $(INT_CHECK_DIR)/worst_paths.txt

# PICTURES
# The whole GDS on its routing layers without fill, a tap of each net with
# its straps and the fill beside it, and a row end on the west edge.
INT_SUPPLY_LAYERS := TopMetal2,TopMetal1,TopVia2
INT_IMAGES := $(addprefix $(INT_FINAL)/$(FLOW_TOP)_,whole.png tap_vdd_south.png tap_vss_north.png row_end_west.png)
INT_IMAGE = $(GDS_RUN) flow/gds_image.py $< $@

$(INT_FINAL)/$(FLOW_TOP)_whole.png: $(INT_FINAL)/$(FLOW_TOP).gds flow/gds_image.py
	$(INT_IMAGE) --layers Metal3.drawing,Metal4.drawing,Metal5.drawing,TopMetal2.drawing --size 1400

$(INT_FINAL)/$(FLOW_TOP)_tap_vdd_south.png: $(INT_FINAL)/$(FLOW_TOP).gds flow/gds_image.py
	$(INT_IMAGE) --window 440 -5 530 30 --layers $(INT_SUPPLY_LAYERS) --size 900

$(INT_FINAL)/$(FLOW_TOP)_tap_vss_north.png: $(INT_FINAL)/$(FLOW_TOP).gds flow/gds_image.py
	$(INT_IMAGE) --window 380 1780.62 470 1815.62 --layers $(INT_SUPPLY_LAYERS) --size 900

$(INT_FINAL)/$(FLOW_TOP)_row_end_west.png: $(INT_FINAL)/$(FLOW_TOP).gds flow/gds_image.py
	$(INT_IMAGE) --window -3 830 17 845 --layers NWell,pSD,Activ,GatPoly,Metal1 --size 900

integration-images: $(INT_IMAGES)

# EQUIVALENCE
# The release 1.1 synthesis against this ECO's routed netlist.
INT_EQ = $(MAKE) --no-print-directory $(ECO_PIN) EQ_DIR=$(INT_DIR)/eq EQ_SYNTH=$(ECO_DIR)/synth/$(FLOW_TOP).v \
	EQ_STAGES=$(ECO_DIR)/synth/stages EQ_ROUTED=$(INT_FINAL)/$(FLOW_TOP).v EQ_RTL="$(ECO_RTL)"

integration-equivalence: $(ECO_DIR)/synth/$(FLOW_TOP).v $(INT_FINAL)/$(FLOW_TOP).v
	$(INT_EQ) $(INT_DIR)/eq/route.txt
	@cat $(INT_DIR)/eq/route.txt

# TAPS AND BOUNDARY
# Each tap of the abstract must reach the north or south die edge with no
# obstruction between, and every shape of the GDS must lie inside the die.
# Release 1.1's abstract and GDS are the bad inputs.

integration-taps: $(INT_DIR)/views/$(FLOW_TOP).lef scripts/tap_check.py
	$(call run_check,python3 scripts/tap_check.py $<,$(INT_CHECK_DIR)/taps.txt,Supply taps of)

integration-taps-fault: scripts/tap_check.py
	$(call expect_failure,python3 scripts/tap_check.py views/1.1/$(FLOW_TOP).lef,$(INT_CHECK_DIR)/faults/taps.txt,TAP CHECK)

integration-boundary: $(INT_FINAL)/$(FLOW_TOP).gds $(INT_FINAL)/$(FLOW_TOP).def scripts/boundary_check.py
	$(call run_check,$(GDS_RUN) scripts/boundary_check.py $(INT_FINAL)/$(FLOW_TOP).gds $(INT_FINAL)/$(FLOW_TOP).def,$(INT_CHECK_DIR)/boundary.txt,Shapes of)

integration-boundary-fault: $(ECO_FINAL)/$(FLOW_TOP).gds $(ECO_FINAL)/$(FLOW_TOP).def scripts/boundary_check.py
	$(call expect_failure,$(GDS_RUN) scripts/boundary_check.py $(ECO_FINAL)/$(FLOW_TOP).gds $(ECO_FINAL)/$(FLOW_TOP).def,$(INT_CHECK_DIR)/faults/boundary.txt,BOUNDARY CHECK)

# TAP SHARES
# A feed point that misses its strap feeds nothing, and the drop analysis
# still finishes with the other taps taking its current. Each tap must carry
# at least half an even share of its rail in the sign-off run.
integration-tap-share: $(INT_FINAL)/$(FLOW_TOP).def scripts/tap_share.py scripts/power_integrity.py
	$(call run_check,python3 scripts/tap_share.py $(INT_RUN)/ir --def $< --config $(INT_SIGNOFF),$(INT_CHECK_DIR)/tap_share.txt,Tap share of)

integration-tap-share-fault: scripts/tap_share.py scripts/power_integrity.py
	python3 scripts/tap_share.py tests/cases/tap_share/good --def tests/cases/tap_share/layout.def --config tests/cases/tap_share/config.toml
	$(call expect_failure,python3 scripts/tap_share.py tests/cases/tap_share/starved --def tests/cases/tap_share/layout.def --config tests/cases/tap_share/config.toml,$(INT_CHECK_DIR)/faults/tap_share.txt,TAP SHARE)
	$(call expect_failure,python3 scripts/tap_share.py tests/cases/tap_share/good --def tests/cases/tap_share/layout.def --config tests/cases/tap_share/config_off.toml,$(INT_CHECK_DIR)/faults/tap_share_off.txt,TAP SHARE)

# FLOORPLAN RULES AND RESET PATHS
INT_RULES := $(INT_FLOW)/reports/floorplan_rules.txt

$(INT_RULES): $(INT_FINAL)/$(FLOW_TOP).def scripts/floorplan_rules.tcl
	@mkdir -p $(@D)
	FLOW_IN=$< $(CHECK_RUN) scripts/floorplan_rules.tcl > $@.new 2>&1 || { cat $@.new; rm $@.new; exit 1; }
	mv $@.new $@
	@cat $@

integration-floorplan-rules: $(INT_RULES)

integration-reset-paths: $(INT_FINAL)/$(FLOW_TOP).v eco/reset_paths.py
	@mkdir -p $(INT_CHECK_DIR)
	$(call run_check,$(RESET_PATHS) $<,$(INT_CHECK_DIR)/reset_paths.txt,Reset paths of)

# HAND-OFF VIEWS OF RELEASE 1.2
INT_VIEWS = $(MAKE) --no-print-directory $(ECO_PIN) VIEWS_DIR=$(INT_DIR)/views VIEWS_DATABASE=$(INT_ROUTED) \
	FLOW_FINAL=$(INT_FINAL) VIEWS_COMMITTED=views/1.2 VIEWS_CHECK_DIR=$(INT_CHECK_DIR)/views \
	FLOW_SIGNOFF=$(INT_SIGNOFF) VIEWS_TAP_WIDTH=$(INT_TAP_WIDTH)

integration-views: integration-final
	$(INT_VIEWS) views

integration-views-commit: integration-final
	$(INT_VIEWS) views-commit

integration-check-views: integration-views
	$(INT_VIEWS) check-views

integration-check-views-fault: integration-views
	$(INT_VIEWS) check-views-fault

# TIMING WITH FILL
# Sign-off's extraction leaves the fill out, and the flow's reads it. The
# timing correlation therefore compares the two on the database before the
# fill, which has the same wires, and the flow's timing of the filled
# database must show no negative slack in any mode at either corner.
INT_FILL_TIMING := $(INT_CHECK_DIR)/fill/timing_correlation/flow

integration-fill-timing: $(INT_ROUTED) scripts/fill_timing.py
	$(MAKE) --no-print-directory $(ECO_PIN) CHECK_DIR=$(INT_CHECK_DIR)/fill CORRELATION_LAYOUT=$(INT_ROUTED) \
		CORRELATION_SETTINGS=$(ECO_EXTRACTION) $(call CORRELATION_TIMING,$(INT_FILL_TIMING))
	$(call run_check,python3 scripts/fill_timing.py $(INT_FILL_TIMING),$(INT_CHECK_DIR)/fill_timing.txt,Timing with fill of)

integration-fill-timing-fault: scripts/fill_timing.py
	$(call expect_failure,python3 scripts/fill_timing.py tests/cases/fill_timing_negative,$(INT_CHECK_DIR)/faults/fill_timing.txt,FILL TIMING)

# THE PROJECT'S CHECKS ON THE 1.2 DATABASE
# The release's checks on this database, netlist and sign-off run. The scan
# chains are release 1.1's, which this ECO does not touch.
INT_CHECKS = $(MAKE) --no-print-directory $(ECO_PIN) CHECK_DIR=$(INT_CHECK_DIR) EM_RUN=$(INT_RUN) \
	EM_LAYOUT=$(INT_FINAL)/$(FLOW_TOP).def UTILIZATION_LAYOUT=$(INT_FINAL)/$(FLOW_TOP).def \
	CLOCK_LAYOUT=$(INT_ROUTED) SCAN_DATABASE=$(INT_ROUTED) SCAN_REPORT=$(ECO_SCAN_REPORT) FOUR_STATE_RTL="$(ECO_RTL)" \
	CORRELATION_LAYOUT=$(INT_ECO) CORRELATION_DEF=$(INT_FINAL)/$(FLOW_TOP).def \
	$(if $(ECO_EXTRACTION),CORRELATION_SETTINGS=$(ECO_EXTRACTION))

integration-checks: integration-final eco-sources
	status=0; \
	$(INT_CHECKS) -k checks || status=1; \
	$(MAKE) --no-print-directory integration-floorplan-rules integration-reset-paths eco-bench-8 || status=1; \
	$(MAKE) --no-print-directory integration-check-views integration-taps integration-boundary integration-density integration-tap-share || status=1; \
	$(MAKE) --no-print-directory integration-fill-timing integration-report || status=1; \
	exit $$status

integration-check-faults: integration-final eco-sources
	status=0; \
	$(INT_CHECKS) -k check-faults || status=1; \
	$(MAKE) --no-print-directory eco-reset-paths-fault eco-bench-8-fault || status=1; \
	$(MAKE) --no-print-directory integration-check-views-fault integration-taps-fault integration-boundary-fault integration-tap-share-fault || status=1; \
	$(MAKE) --no-print-directory integration-fill-timing-fault || status=1; \
	exit $$status
