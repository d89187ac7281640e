ifndef TOOLS_MK
include tools/tools.mk
endif

# RELEASE 1.4: THIRD FUNCTIONAL ECO, ON THE RELEASE 1.3 DATABASE
# The grant gaps, the refill hold and the ring reset change in a copy of the
# RTL and bench with all six patches applied.
FIX_DIR ?= build/fix
FIX_RTL_PATCH ?= eco/fix_rtl.patch
FIX_TB_PATCH ?= eco/fix_tb.patch

FIX_SIGNOFF := signoff/kolyma_dba_fix.toml
FIX_RUN := build/signoff/kolyma_dba-fix
FIX_CHECK_DIR := $(FIX_DIR)/checks
FIX_RTL := $(patsubst rtl/%,$(FIX_DIR)/rtl/%,$(FLOW_RTL))
FIX_PATCHES = $(REFILL_PATCHES) $(FIX_RTL_PATCH) $(FIX_TB_PATCH)

# FIX_ENV goes before every 1.4 synthesis and layout command, so that they
# read the kit's SRAM Liberty and hold A_DOUT to its 64 fF limit. The earlier
# releases keep the platform's copies that they were built with.
FIX_ENV := SRAM_LIBERTY=kit

.PHONY: fix-sources fix-bench fix-synth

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
	$(FIX_ENV) $(SYNTH_RUN) $(FLOW_TOP) $(TENANTS) $(FIX_DIR)/synth constraints/flow.sdc $(FIX_RTL) > $(FIX_DIR)/synth/log.txt 2>&1 \
		|| { tail -20 $(FIX_DIR)/synth/log.txt; rm -f $@; exit 1; }

fix-synth: $(FIX_DIR)/synth/$(FLOW_TOP).v
