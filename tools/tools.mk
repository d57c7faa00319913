# Tool commands and recipes

# Synthesis
SYNTH_TOOL = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Router and layout sessions
PNR_THREADS ?= 4
PNR = laypnr -no_splash -threads $(PNR_THREADS) -exit
REPAIR_SETTINGS_TCL = tools/repair_settings.tcl
ECO_REPAIR_SETTINGS_TCL = tools/eco_repair_settings.tcl

# Four-state simulator; the reset check fills in its file list and top
POPPY = poppy
FOUR_STATE_SIM = $(POPPY) sim -f {files} --top {top}

# Equivalence
EQUIVALENCE_RUN = tools/eqcheck/run

# Synthesize the full design
$(SYNTH_NETLIST): $(SYNTH_SCRIPT) $(RTL_FILES) constraints/func.sdc
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(words $(RTL_FILES)) RTL files into $@"
	$(SYNTH_TOOL) $(SYNTH_SCRIPT) $(SYNTH_DIR) constraints/func.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/results.txt

# Synthesize with the units kept apart, for their areas alone
SYNTH_UNITS = cmd_queue walker walker_pass ar_issue length_cache read_buffer schema_loader schema_store \
  field_extractor encode_lane byte_packer out_stream
.PHONY: synth-by-unit
synth-by-unit: $(SYNTH_SCRIPT) $(RTL_FILES) constraints/func.sdc
	@mkdir -p $(SYNTH_DIR)/by_unit
	SYNTH_KEEP_UNITS="$(SYNTH_UNITS)" $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(SYNTH_DIR)/by_unit constraints/func.sdc $(RTL_FILES) \
	  > $(SYNTH_DIR)/by_unit/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/by_unit/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/by_unit/synth.log || true

# Run each bench case in four states
.PHONY: sim-four-state
sim-four-state:
	@mkdir -p $(SIM_DIR)/four_state
	@failed=0; for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ':' ','); \
	  if $(POPPY) sim --top $(BENCH_TOP) $(addprefix -I,$(BENCH_INCLUDES)) -v $(CELL_MODELS) $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) \
	      $$(echo $$run | tr ':' ' ') +period_ns=$(CORE_PERIOD_NS) < /dev/null > $(SIM_DIR)/four_state/$$name.log 2>&1 \
	      && [ "$$(grep -v -e '^$$' -e '^- ' $(SIM_DIR)/four_state/$$name.log | tail -n 1)" = "BENCH PASS" ] \
	      && ! grep -q 'BENCH FAIL' $(SIM_DIR)/four_state/$$name.log; then \
	    echo "four-state: $$name passed"; \
	  else \
	    echo "four-state: $$name FAILED"; tail -n 5 $(SIM_DIR)/four_state/$$name.log; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "four-state: $$failed runs failed"; test $$failed -eq 0

# Prove a netlist equal to the RTL: the last netlist of the flow, else the synthesized one
EQUIVALENCE_NETLIST ?= $(SYNTH_NETLIST)
.PHONY: equivalence eqcheck
equivalence: $(EQUIVALENCE_NETLIST)
	$(EQUIVALENCE_RUN) $(EQUIVALENCE_NETLIST) $(SYNTH_DIR)/stages build/equivalence $(RTL_FILES)
eqcheck: equivalence

# Prove an RTL mutant sequentially equal to the RTL: the whole top, or the packer and output stream
MUTANT_PATCH ?= tests/cases/mutants/out_stream_entry_id_first_1.patch
MUTANT_SCOPE ?= top
.PHONY: prove-mutant
prove-mutant:
	tools/eqcheck/prove_mutant $(MUTANT_PATCH) build/mutant/$(basename $(notdir $(MUTANT_PATCH)))_$(MUTANT_SCOPE) $(MUTANT_SCOPE)
