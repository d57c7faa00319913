# Project checks beside the sign-off command

CHECK_DIR ?= build/checks
CASES ?= tests/cases
LAYOUT_DIR ?= build/layout
PLACED_DEF ?= $(LAYOUT_DIR)/3_place.def
FINAL_DEF ?= $(LAYOUT_DIR)/final.def
FINAL_NETLIST ?= $(LAYOUT_DIR)/final.v
SYNTH_NETLIST ?= build/synth/laburnum_ser.v
CHAIN_REPORT ?= $(LAYOUT_DIR)/scan_chains.txt
FLOW_SETTINGS ?= flow/flow.mk
FUNC_SDC ?= constraints/func.sdc
ECO_NETLIST ?= build/eco/final.v
PORT_SKEW_CORNERS ?= SS TT FF
CHECK_TIMEOUT ?= 1800

# Parasitics: the flow's SPEF if it wrote one, else extracted from the routed DEF
FINAL_SPEF ?= $(LAYOUT_DIR)/final.spef
PORT_SKEW_PARASITICS ?= $(if $(wildcard $(FINAL_SPEF)),$(FINAL_SPEF),extract)

.PHONY: check-floorplan check-vt check-vt-eco check-views-equal check-probes check-port-skew check-scan check-four-state \
  check-scripts

# Floorplan and scan targets on the placed design, and on the routed one once it exists
check-floorplan:
	@mkdir -p $(CHECK_DIR)
	scripts/check_floorplan --def $(PLACED_DEF) --settings $(FLOW_SETTINGS)
	@if [ -f $(FINAL_DEF) ]; then \
	  echo "check-floorplan: routed design"; \
	  scripts/check_floorplan --def $(FINAL_DEF) --settings $(FLOW_SETTINGS); \
	else \
	  echo "check-floorplan: no $(FINAL_DEF), routed layers not checked"; \
	fi

# Vt mix of the final netlist, else the synthesized one; the banned list feeds the trial ECO
check-vt:
	@mkdir -p $(CHECK_DIR)
	@netlist=$(FINAL_NETLIST); [ -f $$netlist ] || netlist=$(SYNTH_NETLIST); \
	echo "check-vt: $$netlist"; \
	scripts/check_vt_mix --netlist $$netlist --write-banned $(CHECK_DIR)/banned_cells.txt

check-vt-eco:
	@mkdir -p $(CHECK_DIR)
	scripts/check_vt_mix --netlist $(ECO_NETLIST) --no-banned

# The ECO'd abstract and pin order equal to the frozen ones that the neighbors build against
check-views-equal:
	scripts/check_views_equal --frozen $(VIEWS_DIR) --eco $(ECO_VIEWS_DIR)

# Bench runs with probes bound into the design: lane windows, clock gates held closed in functional mode, item order at the packer
check-probes:
	tests/probes/run_probed_bench --work $(CHECK_DIR)/probes

# Port register arrival against the mean, one session a corner
check-port-skew: PNR_THREADS = 2
check-port-skew:
	@mkdir -p $(CHECK_DIR)
	@failed=0; for corner in $(PORT_SKEW_CORNERS); do \
	  PORT_SKEW_CORNER=$$corner PORT_SKEW_DEF=$(FINAL_DEF) PORT_SKEW_SDC=$(FUNC_SDC) \
	  PORT_SKEW_PARASITICS=$(PORT_SKEW_PARASITICS) PORT_SKEW_WORK=$(CHECK_DIR) \
	    timeout $(CHECK_TIMEOUT) $(PNR) scripts/port_skew.tcl > $(CHECK_DIR)/port_skew_$$corner.log 2>&1; \
	  status=$$?; \
	  grep '^port_skew:' $(CHECK_DIR)/port_skew_$$corner.log; \
	  if [ $$status -ne 0 ]; then \
	    echo "check-port-skew: $$corner failed with status $$status (log $(CHECK_DIR)/port_skew_$$corner.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# Shift through every chain of the routed netlist
check-scan:
	scripts/scan_shift_sim --netlist $(FINAL_NETLIST) --def $(FINAL_DEF) --chain-report $(CHAIN_REPORT) \
	  --work $(CHECK_DIR)/scan --timeout $(CHECK_TIMEOUT)

# Control outputs after reset, from all X
check-four-state:
	FOUR_STATE_SIM='$(FOUR_STATE_SIM)' scripts/four_state_sim --work $(CHECK_DIR)/four_state

# Run one case and hold its outcome to the expected one
define expect_case
	echo "check-scripts: $(3) expects $(2)"; \
	if $(1) > $(CHECK_DIR)/cases/$(3).log 2>&1; then outcome=pass; else outcome=fail; fi; \
	if [ $$outcome = $(2) ]; then \
	  echo "  $$outcome as expected: $$(grep -E 'FAIL|PASS' $(CHECK_DIR)/cases/$(3).log | tail -n 1)"; \
	else \
	  echo "  UNEXPECTED $$outcome (log $(CHECK_DIR)/cases/$(3).log)"; \
	  failed=$$((failed + 1)); \
	fi;
endef

FLOORPLAN = scripts/check_floorplan --settings $(CASES)/floorplan/settings.mk --def $(CASES)/floorplan
PORT_SKEW_CASE = PORT_SKEW_CORNER=SS PORT_SKEW_DEF=$(CASES)/port_skew/design.def \
  PORT_SKEW_SDC=$(CASES)/port_skew/constraints.sdc PORT_SKEW_WORK=$(CHECK_DIR)/cases
SCAN_CASE = scripts/scan_shift_sim --def $(CASES)/scan/design.def --timeout $(CHECK_TIMEOUT)
FOUR_STATE_CASE = FOUR_STATE_SIM='$(FOUR_STATE_SIM)' scripts/four_state_sim --models
VIEWS_EQUAL_CASE = scripts/check_views_equal --frozen $(CASES)/views_equal/frozen --eco $(CASES)/views_equal

check-scripts: PNR_THREADS = 2
check-scripts:
	@mkdir -p $(CHECK_DIR)/cases
	@failed=0; \
	$(call expect_case,$(FLOORPLAN)/good_placed.def,pass,floorplan_good_placed) \
	$(call expect_case,$(FLOORPLAN)/good_routed.def,pass,floorplan_good_routed) \
	$(call expect_case,$(FLOORPLAN)/bad_outline.def,fail,floorplan_bad_outline) \
	$(call expect_case,$(FLOORPLAN)/bad_utilization.def,fail,floorplan_bad_utilization) \
	$(call expect_case,$(FLOORPLAN)/bad_macros.def,fail,floorplan_bad_macros) \
	$(call expect_case,$(FLOORPLAN)/bad_keepout.def,fail,floorplan_bad_keepout) \
	$(call expect_case,$(FLOORPLAN)/bad_pins.def,fail,floorplan_bad_pins) \
	$(call expect_case,$(FLOORPLAN)/bad_layers.def,fail,floorplan_bad_layers) \
	$(call expect_case,$(FLOORPLAN)/bad_chain_clock.def,fail,floorplan_bad_chain_clock) \
	$(call expect_case,$(FLOORPLAN)/bad_chain_break.def,fail,floorplan_bad_chain_break) \
	$(call expect_case,$(FLOORPLAN)/bad_truncated.def,fail,floorplan_bad_truncated) \
	$(call expect_case,$(FLOORPLAN)/missing.def,fail,floorplan_missing) \
	$(call expect_case,scripts/check_floorplan --settings $(CASES)/floorplan/bad_settings.mk \
	  --def $(CASES)/floorplan/good_placed.def,fail,floorplan_bad_settings) \
	$(call expect_case,scripts/check_vt_mix --no-banned --netlist $(CASES)/vt_mix/good.v,pass,vt_good) \
	$(call expect_case,scripts/check_vt_mix --netlist $(CASES)/vt_mix/bad_share.v,fail,vt_bad_share) \
	$(call expect_case,scripts/check_vt_mix --no-banned --netlist $(CASES)/vt_mix/bad_banned.v,fail,vt_bad_banned) \
	$(call expect_case,scripts/check_vt_mix --netlist $(CASES)/vt_mix/missing.v,fail,vt_missing) \
	$(call expect_case,$(PORT_SKEW_CASE) PORT_SKEW_PARASITICS=$(CASES)/port_skew/good.spef \
	  timeout $(CHECK_TIMEOUT) $(PNR) scripts/port_skew.tcl,pass,port_skew_good) \
	$(call expect_case,$(PORT_SKEW_CASE) PORT_SKEW_PARASITICS=$(CASES)/port_skew/bad.spef \
	  timeout $(CHECK_TIMEOUT) $(PNR) scripts/port_skew.tcl,fail,port_skew_bad) \
	$(call expect_case,$(PORT_SKEW_CASE) PORT_SKEW_PARASITICS=$(CASES)/port_skew/bad_partial.spef \
	  timeout $(CHECK_TIMEOUT) $(PNR) scripts/port_skew.tcl,fail,port_skew_bad_partial) \
	$(call expect_case,$(PORT_SKEW_CASE) PORT_SKEW_PARASITICS=$(CASES)/port_skew/missing.spef \
	  timeout $(CHECK_TIMEOUT) $(PNR) scripts/port_skew.tcl,fail,port_skew_missing) \
	$(call expect_case,$(SCAN_CASE) --netlist $(CASES)/scan/good.v --work $(CHECK_DIR)/cases/scan_good,pass,scan_good) \
	$(call expect_case,$(SCAN_CASE) --netlist $(CASES)/scan/bad_order.v \
	  --work $(CHECK_DIR)/cases/scan_bad_order,fail,scan_bad_order) \
	$(call expect_case,$(SCAN_CASE) --netlist $(CASES)/scan/bad_broken.v \
	  --work $(CHECK_DIR)/cases/scan_bad_broken,fail,scan_bad_broken) \
	$(call expect_case,$(SCAN_CASE) --netlist $(CASES)/scan/missing.v \
	  --work $(CHECK_DIR)/cases/scan_missing,fail,scan_missing) \
	$(call expect_case,$(FOUR_STATE_CASE) --rtl $(CASES)/four_state/good/laburnum_ser.sv \
	  --work $(CHECK_DIR)/cases/four_state_good,pass,four_state_good) \
	$(call expect_case,$(FOUR_STATE_CASE) --rtl $(CASES)/four_state/bad/laburnum_ser.sv \
	  --work $(CHECK_DIR)/cases/four_state_bad,fail,four_state_bad) \
	$(call expect_case,$(FOUR_STATE_CASE) --rtl $(CASES)/four_state/good/laburnum_ser.sv --timeout 0 \
	  --work $(CHECK_DIR)/cases/four_state_timeout,fail,four_state_timeout) \
	$(call expect_case,$(VIEWS_EQUAL_CASE)/same,pass,views_equal_same) \
	$(call expect_case,$(VIEWS_EQUAL_CASE)/moved_pin,fail,views_equal_moved_pin) \
	$(call expect_case,$(VIEWS_EQUAL_CASE)/swapped_pins,fail,views_equal_swapped_pins) \
	$(call expect_case,$(VIEWS_EQUAL_CASE)/bad_line,fail,views_equal_bad_line) \
	$(call expect_case,$(VIEWS_EQUAL_CASE)/lef_pin,fail,views_equal_lef_pin) \
	$(call expect_case,$(VIEWS_EQUAL_CASE)/lef_cut,fail,views_equal_lef_cut) \
	$(call expect_case,$(VIEWS_EQUAL_CASE)/missing,fail,views_equal_missing) \
	echo "check-scripts: $$failed cases gave an unexpected outcome"; \
	test $$failed -eq 0
