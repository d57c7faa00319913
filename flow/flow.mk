# Layout flow

PNR ?= openroad -exit -no_init
OPENROAD ?= openroad
KLAYOUT ?= klayout

LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/laburnum_ser.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# Floorplan
CORE_UTILIZATION ?= 56
CORE_ASPECT_RATIO ?= 4
# Core width and height in um, fixed at RTL freeze (commit 3bf5485)
# Synthesis gave 12,222 um2 of cells with scan flops and 6,250 um2 of macros. At 56% utilization, a 4:1 die and
# the 2.16 um grid, that sized the core to 367.20 by 88.56 um (die 371.52 by 92.88 um, 56.8% used).
# Set CORE_SIZE empty to size the core from the netlist again.
CORE_SIZE ?= 367.2 88.56
MACRO_ROWS_HALO_X ?= 2.16
MACRO_ROWS_HALO_Y ?= 1.08
TAP_DISTANCE ?= 25

# Placement and scan
PLACE_DENSITY ?= 0.62
SCAN_EXCLUDE ?= *release_stage*

# Clock tree, with the tool's own options from the tools include
CTS_ARGS ?=

# Routing
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M7
MIN_CLK_ROUTING_LAYER ?= M4
ROUTING_LAYER_ADJUSTMENT ?= 0.25

export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC LAYOUT_THREADS PLATFORM_DIR
export CORE_UTILIZATION CORE_ASPECT_RATIO CORE_SIZE MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y TAP_DISTANCE
export PLACE_DENSITY SCAN_EXCLUDE CTS_ARGS
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT

LAYOUT_SETUP := flow/setup.tcl flow/flow.mk $(LAYOUT_SDC)

.PHONY: floorplan power place cts route final layout clean_layout

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
power: $(LAYOUT_DIR)/2_power.odb
place: $(LAYOUT_DIR)/3_place.odb
cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb
final: $(LAYOUT_DIR)/final.gds $(LAYOUT_DIR)/layout.png
layout: final

# Run one stage, keeping its log
define run_stage
	@mkdir -p $(LAYOUT_DIR)
	@echo "Layout: $(2)"
	$(PNR) $(1) > $(LAYOUT_DIR)/$(2).log 2>&1 || { tail -40 $(LAYOUT_DIR)/$(2).log; exit 1; }
	@grep -E "^(Floorplan|Grid|Place|Scan|Clock|Route|Finish|Saved|Buffered|Timing)" $(LAYOUT_DIR)/$(2).log || true
endef

$(LAYOUT_DIR)/1_floorplan.odb: flow/floorplan.tcl flow/scan.tcl $(LAYOUT_SETUP) $(LAYOUT_NETLIST)
	$(call run_stage,flow/floorplan.tcl,1_floorplan)

$(LAYOUT_DIR)/2_power.odb: flow/power.tcl $(LAYOUT_SETUP) $(LAYOUT_DIR)/1_floorplan.odb
	$(call run_stage,flow/power.tcl,2_power)

$(LAYOUT_DIR)/3_place.odb: flow/place.tcl flow/scan.tcl $(LAYOUT_SETUP) $(LAYOUT_DIR)/2_power.odb
	$(call run_stage,flow/place.tcl,3_place)

$(LAYOUT_DIR)/4_cts.odb: flow/cts.tcl $(LAYOUT_SETUP) $(LAYOUT_DIR)/3_place.odb
	$(call run_stage,flow/cts.tcl,4_cts)

$(LAYOUT_DIR)/5_route.odb: flow/route.tcl $(LAYOUT_SETUP) $(LAYOUT_DIR)/4_cts.odb
	$(call run_stage,flow/route.tcl,5_route)

$(LAYOUT_DIR)/6_final.odb: flow/finish.tcl $(LAYOUT_SETUP) $(LAYOUT_DIR)/5_route.odb
	$(call run_stage,flow/finish.tcl,6_final)

# Merge the cell and macro layouts into the final GDS
$(LAYOUT_DIR)/final.gds: flow/merge_gds.py $(LAYOUT_DIR)/6_final.odb
	$(KLAYOUT) -zz -rd def=$(LAYOUT_DIR)/final.def -rd out=$@ -rd platform=$(PLATFORM_DIR) -r flow/merge_gds.py

# Draw the layout
$(LAYOUT_DIR)/layout.png: flow/image.tcl $(LAYOUT_DIR)/6_final.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/image.tcl

clean_layout:
	rm -rf $(LAYOUT_DIR)
