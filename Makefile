# Laburnum-SER build

SHELL = /bin/bash
.DEFAULT_GOAL = synth
.DELETE_ON_ERROR:

# Sources, as design.json lists them
design_field = $(shell python3 -c 'import json, sys; value = eval(sys.argv[1], {"d": json.load(open("design.json"))}); print(" ".join(value) if isinstance(value, list) else value)' '$(1)')
RTL_FILES := $(call design_field,d["files"])
BENCH_TOP := $(call design_field,d["bench"]["top"])
BENCH_FILES := $(call design_field,d["bench"]["files"])
BENCH_INCLUDES := $(call design_field,d["bench"].get("inc") or [])
BENCH_RUNS := $(call design_field,[":".join(run.split()) for run in d["bench"]["plusargs"]])
MODEL_FILES := $(wildcard models/*.v)
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
CORE_PERIOD_NS = 0.689

# Build products
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/laburnum_ser.v
SIM_DIR = build/sim
SIGNOFF_CONFIG = signoff/laburnum_ser.toml
ECO_SIGNOFF_CONFIG = signoff/laburnum_ser_eco.toml
SIGNOFF = signoff run -j 4

# Layout flow, timed against the functional mode
LAYOUT_NETLIST = $(SYNTH_NETLIST)
LAYOUT_SDC = constraints/func.sdc
include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include eco/eco.mk

# Project checks that the sign-off command does not make, and those that CI runs
OWN_CHECKS = check-scripts check-floorplan check-vt check-probes check-port-skew check-scan check-four-state
CI_CHECKS = check-floorplan
CI_FUNCTION_CHECKS = lock,design,bench,coverage,mutants

# Cores of sign-off's runs in CI: the early run shares the machine with the router, and the layout checks' six
# timing runs go at once
CI_EARLY_SIGNOFF = signoff run -j 3
CI_LAYOUT_SIGNOFF = signoff run -j 8

.PHONY: synth sim early signoff own-checks ci clean picture wire-cases prove-chosen prove-id prove-command

synth: $(SYNTH_NETLIST)

# Build the testbench in Verilator
$(SIM_DIR)/obj/Vbench: $(RTL_FILES) $(MODEL_FILES) $(BENCH_FILES) $(wildcard tb/*.svh)
	@mkdir -p $(SIM_DIR)
	@echo "sim: building $(BENCH_TOP)"
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module $(BENCH_TOP) \
	  --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
	  $(addprefix -I,$(BENCH_INCLUDES)) -Mdir $(SIM_DIR)/obj -o Vbench -v $(CELL_MODELS) \
	  $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(SIM_DIR)/build.log; exit 1; }

# Run every bench case; each must end with BENCH PASS, ahead of the simulator's own report
sim: $(SIM_DIR)/obj/Vbench
	@failed=0; for run in $(BENCH_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ':' ','); \
	  log=$(SIM_DIR)/$$name.log; \
	  if $(SIM_DIR)/obj/Vbench $$(echo $$run | tr ':' ' ') +period_ns=$(CORE_PERIOD_NS) < /dev/null > $$log 2> $$log.err \
	      && [ "$$(grep -v -e '^$$' -e '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "sim: $$name passed"; \
	  else \
	    echo "sim: $$name FAILED"; tail -n 5 $$log $$log.err; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "sim: $$failed runs failed"; test $$failed -eq 0

# Check constraints and taps on the placed design, else on the synthesized netlist
early: $(SYNTH_NETLIST)
	$(SIGNOFF) $(SIGNOFF_CONFIG) --early $$(if [ -f $(PLACED_DEF) ]; then echo $(PLACED_DEF); else echo $(SYNTH_NETLIST); fi)

# Rebuild everything, then run the sign-off command and the project's own checks, and build the hand-off views
signoff: clean
	$(MAKE) synth
	$(MAKE) layout
	status=0; $(SIGNOFF) $(SIGNOFF_CONFIG) || status=$$?; \
	$(MAKE) -k own-checks || status=1; \
	$(MAKE) eco-kit eco || status=1; \
	$(SIGNOFF) $(ECO_SIGNOFF_CONFIG) || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) views eco-views check-views-equal || status=1; \
	exit $$status

own-checks: $(OWN_CHECKS)

# Continuous integration
ci:
	SYNTH_NETLIST=$(SYNTH_NETLIST) PLACED_DEF=$(PLACED_DEF) FINAL_NETLIST=$(FINAL_NETLIST) \
	  SIGNOFF="$(SIGNOFF)" SIGNOFF_EARLY="$(CI_EARLY_SIGNOFF)" SIGNOFF_LAYOUT="$(CI_LAYOUT_SIGNOFF)" \
	  SIGNOFF_CONFIG=$(SIGNOFF_CONFIG) CI_CHECKS="$(CI_CHECKS)" CI_FUNCTION_CHECKS=$(CI_FUNCTION_CHECKS) \
	  bash .ci/steps

clean: clean_layout
	rm -rf $(SYNTH_DIR) $(SIM_DIR) build/equivalence build/signoff

# Draw the small layout picture of the README from the final layout
picture: $(LAYOUT_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=doc/layout.png IMAGE_RESOLUTION=0.2 IMAGE_CELLS_ONLY=1 $(OPENROAD) -no_init -exit flow/image.tcl

# Cross-check the reference model's encoding against an independent decoder
wire-cases:
	python3 tests/check_wire_cases.py

# Prove that a visit whose child was chosen is never decided, with its control
prove-chosen:
	tests/formal/run_chosen build/formal/chosen

# Prove the message entry IDs that the first-beat mutant relies on, with its controls
prove-id:
	tests/formal/run_id build/formal/id

# Prove that the walker never uses command data that was not valid, with its controls
prove-command:
	tests/formal/run_command build/formal/command
