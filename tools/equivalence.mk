# EQUIVALENCE
# The proof runs in two steps. The RTL is proved against the synthesized
# netlist, with the synthesis stages as hints, and the synthesized netlist
# against each layout netlist register by register. A direct proof of the
# placed netlist against the RTL runs out of budget on the ring FIFO storage,
# which has no reset.
EQ_DIR ?= build/eq
EQ_SYNTH ?= $(FLOW_DIR)/1_synth.v
EQ_STAGES ?= $(FLOW_DIR)/synth/stages
EQ_DATABASE ?= $(FLOW_DIR)/5_place.odb
EQ_ROUTED ?= $(FLOW_FINAL)/$(FLOW_TOP).v
EQ_BUDGET ?= 900
EQ_RTL ?= $(FLOW_RTL)

EQ_STEPS := rtl place $(if $(wildcard $(EQ_ROUTED)),route)

.PHONY: equivalence equivalence-fault

equivalence: $(foreach step,$(EQ_STEPS),$(EQ_DIR)/$(step).txt)
	@cat $^

# LIBRARIES AND DESIGN FACTS
# The same views as synthesis reads: the platform copy where it has one.
EQ_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQ_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
eq_view = $(firstword $(wildcard $(EQ_PLATFORM)/$(1) $(EQ_KIT)/sg13g2_stdcell/lib/$(1) $(EQ_KIT)/sg13g2_sram/lib/$(1)) $(1))
EQ_MACROS := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['macros']))")
EQ_LIBERTY = $(call eq_view,sg13g2_stdcell_slow_1p08V_125C.lib) \
	$(foreach macro,$(EQ_MACROS),$(call eq_view,$(macro)_slow_1p08V_125C.lib))

eq_empty :=
eq_space := $(eq_empty) $(eq_empty)
eq_comma := ,
EQ_LIBERTY_LIST = '$(subst $(eq_space),'$(eq_comma) ',$(strip $(EQ_LIBERTY)))'

EQ_CLOCKS := $(shell python3 -c "import json; print(', '.join(repr(c['port']) for c in json.load(open('design.json'))['clocks']))")
EQ_RESETS := $(shell python3 -c "import json; d = json.load(open('design.json')); \
	print(', '.join(r['port'] + ': ' + str(int(r['active'] == 'high')) for r in [d['reset']] + d['more_resets']))")
EQ_PARAMETERS := $(if $(filter-out rtl,$(TENANTS)),-G TENANTS=$(TENANTS))

# JOBS
EQ_JOB = sed -e "s|@TOP@|$(FLOW_TOP)|" -e "s|@LIBERTY@|$(EQ_LIBERTY_LIST)|" -e "s|@CLOCKS@|$(EQ_CLOCKS)|" \
	-e "s|@BUDGET@|$(EQ_BUDGET)|" -e "s|@THREADS@|$(FLOW_THREADS)|" tools/equivalence.yaml

# The reads past the end of the seven-tenant arrays are x in the reference
# (SV-276), and synthesis picks a value for them, so the job lets an x of the
# golden take any value. Without that the search finds no relation.
$(EQ_DIR)/rtl/job.yaml: tools/equivalence.yaml tools/equivalence.mk design.json
	@mkdir -p $(@D)
	{ printf '%s\n' 'input_paths:' "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" && \
	  $(EQ_JOB) && \
	  printf '%s\n' 'mode: replace' 'golden_x: dont_care' 'coarse_cells: true' "reset: {$(EQ_RESETS)}" \
	    'reset_cycles: 1' "hints: ['in/stages']"; } > $@ || { rm -f $@; exit 1; }

$(EQ_DIR)/%/job.yaml: tools/equivalence.yaml tools/equivalence.mk design.json
	@mkdir -p $(@D)
	{ printf '%s\n' 'input_paths:' "  - ['in/golden.v']" "  - ['in/net.v']" && \
	  $(EQ_JOB) && \
	  printf '%s\n' 'mode: strict'; } > $@ || { rm -f $@; exit 1; }

# RTL AGAINST SYNTHESIS
$(EQ_DIR)/rtl/in/ref.v: $(EQ_RTL) design.json tools/equivalence.mk
	@mkdir -p $(@D)
	gatesyn ref --top $(FLOW_TOP) $(addprefix --lib ,$(EQ_LIBERTY)) $(EQ_PARAMETERS) --remove-port scan_out \
		--ignore-assertions --findings $(EQ_DIR)/findings.txt -o $@ $(EQ_RTL) > $(EQ_DIR)/ref.log 2>&1 \
		|| { tail -20 $(EQ_DIR)/ref.log; exit 1; }

# The stages belong to the netlist of the same run, so both are copied at once.
$(EQ_DIR)/rtl/in/net.v: $(EQ_SYNTH) tools/drop_port.py
	@mkdir -p $(@D)
	rm -rf $(@D)/stages
	cp -r $(EQ_STAGES) $(@D)/stages
	python3 tools/drop_port.py scan_out $< $@

# LAYOUT NETLISTS
$(EQ_DIR)/place.v: $(EQ_DATABASE) scripts/scan_netlist.tcl
	@mkdir -p $(@D)
	CHECK_IN=$< CHECK_OUT=$@ $(PNR_RUN) scripts/scan_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(EQ_DIR)/place/in/net.v: $(EQ_DIR)/place.v tools/drop_port.py
	@mkdir -p $(@D)
	python3 tools/drop_port.py scan_out $< $@

$(EQ_DIR)/route/in/net.v: $(EQ_ROUTED) tools/drop_port.py
	@mkdir -p $(@D)
	python3 tools/drop_port.py scan_out $< $@

$(EQ_DIR)/%/in/golden.v: $(EQ_DIR)/rtl/in/net.v
	@mkdir -p $(@D)
	cp $< $@

.SECONDARY: $(foreach step,place route fault,$(EQ_DIR)/$(step)/job.yaml $(EQ_DIR)/$(step)/in/golden.v)

# PROOFS
# eqcheck refuses a path through a link and inputs in its working folder, so
# it runs in the real folder of each step with the inputs in in/. Only exit 0
# passes, and the verdict file is written only then.
eq_prove = rm -f $@; (cd "$$(realpath $(EQ_DIR)/$(1))" && eqcheck --config job.yaml) > $(EQ_DIR)/$(1).log 2>&1; \
	status=$$?; sed -n 's/.*\] Verdict: /$(1): /p' $(EQ_DIR)/$(1).log > $@.new; \
	if [ $$status -ne 0 ] || ! grep -q ': EQUIVALENT (exit 0)' $@.new; then \
	  tail -20 $(EQ_DIR)/$(1).log; echo "equivalence of $(1) failed with exit $$status"; rm -f $@.new; exit 1; fi; \
	mv $@.new $@

$(EQ_DIR)/rtl.txt: $(EQ_DIR)/rtl/job.yaml $(EQ_DIR)/rtl/in/ref.v $(EQ_DIR)/rtl/in/net.v
	@$(call eq_prove,rtl)

$(EQ_DIR)/%.txt: $(EQ_DIR)/%/job.yaml $(EQ_DIR)/%/in/golden.v $(EQ_DIR)/%/in/net.v
	@$(call eq_prove,$*)

# FAULT CASE
# One gate of the placed netlist changes its function. Only exit 1 with a
# difference counts here, because exit 2 or a crash says nothing about the gate.
$(EQ_DIR)/fault/in/net.v: $(EQ_DIR)/place/in/net.v tests/cases/equivalence_gate.sed
	@mkdir -p $(@D)
	sed -f tests/cases/equivalence_gate.sed $< > $@
	@if cmp -s $< $@; then echo "equivalence_gate.sed changed nothing in $<"; rm $@; exit 1; fi

equivalence-fault: $(EQ_DIR)/fault/job.yaml $(EQ_DIR)/fault/in/golden.v $(EQ_DIR)/fault/in/net.v
	@(cd "$$(realpath $(EQ_DIR)/fault)" && eqcheck --config job.yaml) > $(EQ_DIR)/fault.log 2>&1; \
	status=$$?; grep -h 'diagnosis: suspect\|Verdict' $(EQ_DIR)/fault.log | sed 's/.*\] //'; \
	if [ $$status -ne 1 ] || ! grep -q 'Verdict: NOT-EQUIVALENT' $(EQ_DIR)/fault.log; then \
	  tail -20 $(EQ_DIR)/fault.log; echo "equivalence did not fail on the changed gate (exit $$status)"; exit 1; fi; \
	echo "equivalence: failed on the changed gate, as it must"
