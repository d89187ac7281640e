ifndef TOOLS_MK
include tools/tools.mk
endif

VIEWS_DIR ?= build/views
VIEWS_DATABASE ?= $(FLOW_ROUTED)
VIEWS_COMMITTED ?= views
VIEWS_CHECK_DIR ?= build/checks/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift mbist

VIEWS_LEF := $(VIEWS_DIR)/$(FLOW_TOP).lef
VIEWS_LIBERTY := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(FLOW_TOP)_$(corner).lib)
VIEWS_SPEF := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(FLOW_TOP)_$(corner).spef)
VIEWS_SDC := $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(FLOW_TOP)_$(mode).sdc)
VIEWS_MODEL_SDC := $(VIEWS_DIR)/model/func.sdc
VIEWS_COMMON := flow/settings.tcl flow/view_corners.tcl

.PHONY: views views-commit check-views check-views-fault

# HAND-OFF VIEWS
# Everything comes from the routed database. The LEF and the Liberty files
# are committed by views-commit, the rest is only built.
views: $(VIEWS_LEF) $(VIEWS_LIBERTY) $(VIEWS_SPEF) $(VIEWS_SDC) \
	$(FLOW_FINAL)/$(FLOW_TOP).gds $(FLOW_FINAL)/$(FLOW_TOP).v

views-commit: $(VIEWS_LEF) $(VIEWS_LIBERTY)
	@mkdir -p $(VIEWS_COMMITTED)
	cp $^ $(VIEWS_COMMITTED)/

# A failed session leaves no output behind, so that make runs it again.
define views_session
	@mkdir -p $(dir $(2))
	$(1) > $(2).log 2>&1 || { tail -20 $(2).log; rm -f $(2); exit 1; }
endef

# ABSTRACT
$(VIEWS_DIR)/raw/$(FLOW_TOP).lef: $(VIEWS_DATABASE) flow/write_abstract.tcl flow/settings.tcl
	$(call views_session,FLOW_IN=$< FLOW_OUT=$@ $(PNR_RUN) flow/write_abstract.tcl,$@)

# VIEWS_TAP_WIDTH sets the taps' width; without it a tap is as wide as its
# strap is high.
$(VIEWS_LEF): $(VIEWS_DIR)/raw/$(FLOW_TOP).lef flow/abstract_lef.py $(FLOW_SIGNOFF)
	python3 flow/abstract_lef.py $< $(FLOW_SIGNOFF) $@ $(if $(VIEWS_TAP_WIDTH),--tap-width $(VIEWS_TAP_WIDTH))

# PARASITICS
# One extraction gives the three corners' files.
$(VIEWS_SPEF) &: $(VIEWS_DATABASE) flow/write_spef.tcl flow/extraction.tcl $(VIEWS_COMMON)
	@mkdir -p $(VIEWS_DIR)
	FLOW_IN=$< FLOW_OUT=$(VIEWS_DIR)/$(FLOW_TOP).spef $(PNR_RUN) flow/write_spef.tcl > $(VIEWS_DIR)/spef.log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/spef.log; rm -f $(VIEWS_SPEF); exit 1; }

# TIMING MODELS
# The func mode's SDC with the drivers taken out, one session a corner.
$(VIEWS_MODEL_SDC): constraints/func.sdc constraints/kolyma_dba.sdc
	@mkdir -p $(@D)
	cp constraints/func.sdc $@
	sed '/^[[:space:]]*set_driving_cell/d' constraints/kolyma_dba.sdc > $(@D)/kolyma_dba.sdc
	@if grep -q set_driving_cell $(@D)/kolyma_dba.sdc; then echo "set_driving_cell left in $(@D)/kolyma_dba.sdc"; exit 1; fi

define view_model
$(VIEWS_DIR)/raw/$(FLOW_TOP)_$(1).lib: $(VIEWS_DATABASE) $(VIEWS_DIR)/$(FLOW_TOP)_$(1).spef $(VIEWS_MODEL_SDC) \
		flow/write_model.tcl $(VIEWS_COMMON)
	$$(call views_session,VIEWS_CORNER=$(1) VIEWS_SDC=$(VIEWS_MODEL_SDC) \
		VIEWS_SPEF=$(VIEWS_DIR)/$(FLOW_TOP)_$(1).spef FLOW_IN=$(VIEWS_DATABASE) FLOW_OUT=$$@ \
		$(PNR_RUN) flow/write_model.tcl,$$@)

$(VIEWS_DIR)/$(FLOW_TOP)_$(1).lib: $(VIEWS_DIR)/raw/$(FLOW_TOP)_$(1).lib flow/timing_model.py
	python3 flow/timing_model.py $$< $$<.insertion $$<.derates $(1) $$@
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(corner))))

# CHIP CONSTRAINTS
$(VIEWS_DIR)/$(FLOW_TOP)_%.sdc: $(VIEWS_DATABASE) constraints/%.sdc constraints/kolyma_dba.sdc \
		flow/write_chip_sdc.tcl $(VIEWS_COMMON)
	$(call views_session,VIEWS_MODE=$* FLOW_IN=$< FLOW_OUT=$@ $(PNR_RUN) flow/write_chip_sdc.tcl,$@)

# CHECK
# The LEF against the final DEF, and each Liberty file against flat timing of
# the routed database at its corner, with the same SDC and extraction.
VIEWS_CHECK_LEF ?= $(VIEWS_LEF)
VIEWS_CHECK_SLOW ?= $(VIEWS_DIR)/$(FLOW_TOP)_slow.lib
VIEWS_FLAT := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_CHECK_DIR)/flat_$(corner).tsv)

$(VIEWS_CHECK_DIR)/flat_%.tsv: $(VIEWS_DATABASE) $(VIEWS_DIR)/$(FLOW_TOP)_%.spef $(VIEWS_MODEL_SDC) \
		scripts/views_timing.tcl $(VIEWS_COMMON)
	$(call views_session,VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_MODEL_SDC) VIEWS_SPEF=$(VIEWS_DIR)/$(FLOW_TOP)_$*.spef \
		CHECK_IN=$(VIEWS_DATABASE) CHECK_OUT=$@ $(PNR_RUN) scripts/views_timing.tcl,$@)

views_check = python3 scripts/check_views.py --lef $(1) --def $(FLOW_FINAL)/$(FLOW_TOP).def \
	--config $(FLOW_SIGNOFF) --sdc $(VIEWS_DIR)/$(FLOW_TOP)_func.sdc \
	--corner slow $(2) $(VIEWS_CHECK_DIR)/flat_slow.tsv \
	$(foreach corner,typical fast,--corner $(corner) $(VIEWS_DIR)/$(FLOW_TOP)_$(corner).lib $(VIEWS_CHECK_DIR)/flat_$(corner).tsv)

VIEWS_CHECK_INPUTS := $(VIEWS_LEF) $(VIEWS_LIBERTY) $(VIEWS_FLAT) $(VIEWS_DIR)/$(FLOW_TOP)_func.sdc \
	$(FLOW_FINAL)/$(FLOW_TOP).def scripts/check_views.py

check-views: $(VIEWS_CHECK_INPUTS)
	$(call run_check,$(call views_check,$(VIEWS_CHECK_LEF),$(VIEWS_CHECK_SLOW)),$(VIEWS_CHECK_DIR)/report.txt,Views of)

# The faulty copies move one pin of the LEF and change one setup arc of the
# slow Liberty. Each must differ from its view, and the check must fail on it.
VIEWS_FAULT_DIR := $(VIEWS_CHECK_DIR)/faults

$(VIEWS_FAULT_DIR)/pin_moved.lef: $(VIEWS_LEF) tests/cases/views_pin_moved.sed
	@mkdir -p $(@D)
	sed -f tests/cases/views_pin_moved.sed $< > $@
	@if cmp -s $< $@; then echo "views_pin_moved.sed changed nothing in $<"; rm $@; exit 1; fi

$(VIEWS_FAULT_DIR)/arc_changed_slow.lib: $(VIEWS_DIR)/$(FLOW_TOP)_slow.lib tests/cases/views_arc_changed.sed
	@mkdir -p $(@D)
	sed -f tests/cases/views_arc_changed.sed $< > $@
	@if cmp -s $< $@; then echo "views_arc_changed.sed changed nothing in $<"; rm $@; exit 1; fi

check-views-fault: $(VIEWS_CHECK_INPUTS) $(VIEWS_FAULT_DIR)/pin_moved.lef $(VIEWS_FAULT_DIR)/arc_changed_slow.lib
	$(call expect_failure,$(call views_check,$(VIEWS_FAULT_DIR)/pin_moved.lef,$(VIEWS_CHECK_SLOW)),$(VIEWS_FAULT_DIR)/pin_moved.txt,VIEWS)
	$(call expect_failure,$(call views_check,$(VIEWS_LEF),$(VIEWS_FAULT_DIR)/arc_changed_slow.lib),$(VIEWS_FAULT_DIR)/arc_changed.txt,VIEWS)
