# EQUIVALENCE
# eqcheck proves the last netlist of the flow equal to the RTL. It refuses
# inputs in its working folder and paths through links, so it runs in the
# real folder with its inputs one folder below. Scan is compared in
# functional mode: scan_en and test_mode are held at 0, and scan_out is taken
# off both designs, since the RTL ties it low and the netlist drives the chains.
EQ_DIR ?= build/eq
EQ_DATABASE ?= $(FLOW_DIR)/5_place.odb
EQ_SOURCES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
EQ_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQ_MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
EQ_LIBERTY_LIST = $(shell echo $(EQ_LIBERTY) $(EQ_MACRO_LIBERTY) | sed "s/ /', '/g")
EQ_MACRO_LIBERTY := $(foreach macro,$(EQ_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

.PHONY: equivalence

$(EQ_DIR)/work/in/ref.v: $(EQ_SOURCES) design.json
	@mkdir -p $(@D)
	gatesyn ref --top kolyma_dba --lib $(EQ_LIBERTY) $(addprefix --lib ,$(EQ_MACRO_LIBERTY)) \
		--remove-port scan_out --ignore-assertions --findings $(EQ_DIR)/findings.txt -o $@ $(EQ_SOURCES) \
		> $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }

$(EQ_DIR)/netlist.v: $(EQ_DATABASE) scripts/scan_netlist.tcl
	@mkdir -p $(@D)
	CHECK_IN=$< CHECK_OUT=$@ $(PNR_RUN) scripts/scan_netlist.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(EQ_DIR)/work/in/net.v: $(EQ_DIR)/netlist.v tools/drop_port.py
	@mkdir -p $(@D)
	python3 tools/drop_port.py scan_out $< $@

$(EQ_DIR)/work/job.yaml: tools/equivalence.yaml
	@mkdir -p $(@D)
	sed -e "s|@LIBERTY@|$(EQ_LIBERTY_LIST)|" -e 's|@THREADS@|$(FLOW_THREADS)|' $< > $@

equivalence: $(EQ_DIR)/work/in/ref.v $(EQ_DIR)/work/in/net.v $(EQ_DIR)/work/job.yaml
	cd $(realpath $(EQ_DIR))/work && eqcheck --config job.yaml > ../eqcheck.log 2>&1 \
		|| { tail -30 ../eqcheck.log; exit 1; }
	@tail -5 $(EQ_DIR)/eqcheck.log
