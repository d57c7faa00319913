# Kit update ECO

KIT_UPDATE_DIR ?= build/kit_update
ECO_DIR ?= build/eco
ECO_START ?= $(LAYOUT_DIR)/6_final.odb
ECO_THREADS ?= 4

.PHONY: eco-kit eco eco-report eco-views eco-picture eco-checks

# Write the updated kit views outside the installed kit
eco-kit: $(KIT_UPDATE_DIR)/banned_cells.txt

$(KIT_UPDATE_DIR)/banned_cells.txt: eco/kit_update scripts/check_vt_mix scripts/layout_reader.py
	eco/kit_update --out $(KIT_UPDATE_DIR) --platform $(PLATFORM_DIR)

# Swap, repair and reroute the frozen routed database, then merge its GDS
eco: $(ECO_DIR)/final.gds

$(ECO_DIR)/final.odb: PNR_THREADS = $(ECO_THREADS)
# Find an allowed replacement for each banned logic cell by its function
$(ECO_DIR)/swaps.txt: eco/swap_table scripts/layout_reader.py $(KIT_UPDATE_DIR)/banned_cells.txt
	@mkdir -p $(ECO_DIR)
	eco/swap_table --banned $(KIT_UPDATE_DIR)/banned_cells.txt --out $@

$(ECO_DIR)/final.odb: eco/eco.tcl flow/setup.tcl $(LAYOUT_SDC) $(ECO_REPAIR_SETTINGS_TCL) $(KIT_UPDATE_DIR)/banned_cells.txt $(ECO_DIR)/swaps.txt $(ECO_START)
	@mkdir -p $(ECO_DIR)
	@echo "ECO: from $(ECO_START)"
	KIT_UPDATE_DIR=$(KIT_UPDATE_DIR) ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START) LAYOUT_DIR=$(ECO_DIR) ECO_REPAIR_SETTINGS_TCL=$(ECO_REPAIR_SETTINGS_TCL) \
	  LAYOUT_THREADS=$(ECO_THREADS) $(PNR) eco/eco.tcl > $(ECO_DIR)/eco.log 2>&1 || { tail -40 $(ECO_DIR)/eco.log; exit 1; }
	@grep -E "^(ECO|Saved)" $(ECO_DIR)/eco.log

$(ECO_DIR)/final.gds: flow/merge_gds.py $(ECO_DIR)/final.odb
	$(KLAYOUT) -zz -rd def=$(ECO_DIR)/final.def -rd out=$@ -rd platform=$(PLATFORM_DIR) -r flow/merge_gds.py

# Slack at each step and the cells that changed, then the banned cells and Vt mix of the ECO'd netlist
eco-report: check-vt-eco
	@cat $(ECO_DIR)/eco_figures.txt

# Hand-off views of the ECO'd database, by the layout's recipe
# The inner make takes the ECO as this one left it, because options such as -o do not reach it.
ECO_VIEWS_DIR ?= $(ECO_DIR)/views
eco-views: $(ECO_DIR)/final.gds
	$(MAKE) views VIEWS_DB=$(ECO_DIR)/final.odb VIEWS_FROM=$(ECO_DIR) VIEWS_DIR=$(ECO_VIEWS_DIR) \
	  -o $(ECO_DIR)/final.odb -o $(ECO_DIR)/final.gds

# Draw the ECO'd layout's picture for the README
eco-picture: $(ECO_DIR)/final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=doc/layout_eco.png IMAGE_RESOLUTION=0.2 IMAGE_CELLS_ONLY=1 LAYOUT_DIR=$(ECO_DIR) \
	  $(OPENROAD) -no_init -exit flow/image.tcl

# Hold the ECO'd layout to the floorplan, port skew and scan targets; the chains are those of the frozen layout
eco-checks: check-vt-eco
	$(MAKE) -k check-floorplan check-port-skew check-scan PLACED_DEF=$(ECO_DIR)/final.def FINAL_DEF=$(ECO_DIR)/final.def \
	  FINAL_NETLIST=$(ECO_DIR)/final.v FINAL_SPEF=$(ECO_DIR)/final.spef CHAIN_REPORT=$(LAYOUT_DIR)/scan_chains.txt
