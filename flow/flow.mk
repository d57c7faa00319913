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
REPAIR_SETTINGS_TCL ?=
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
export PLACE_DENSITY REPAIR_SETTINGS_TCL SCAN_EXCLUDE CTS_ARGS
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT

LAYOUT_SETUP := flow/setup.tcl flow/flow.mk $(LAYOUT_SDC)

.PHONY: floorplan power place cts route final layout views views-figures pin-order clean_layout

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

$(LAYOUT_DIR)/3_place.odb: flow/place.tcl flow/scan.tcl $(REPAIR_SETTINGS_TCL) $(LAYOUT_SETUP) $(LAYOUT_DIR)/2_power.odb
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

# Hand-off views of a final database, from the layout unless told otherwise
VIEWS_DB ?= $(LAYOUT_DIR)/6_final.odb
VIEWS_FROM ?= $(LAYOUT_DIR)
VIEWS_DIR ?= build/views
VIEWS_CORNERS = SS TT FF
VIEWS_THREADS ?= 1
VIEWS_TIMING = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/laburnum_ser_$(corner).lib)
VIEWS_ABSTRACT = $(addprefix $(VIEWS_DIR)/,laburnum_ser.lef laburnum_ser.sdc pin_order.txt)
VIEWS_COPIES = $(addprefix $(VIEWS_DIR)/,laburnum_ser.v laburnum_ser.spef laburnum_ser.gds)

views: $(VIEWS_ABSTRACT) $(VIEWS_TIMING) $(VIEWS_COPIES)
	@ls -l $^

# Run one view session, keeping its log
define views_session
	@mkdir -p $(VIEWS_DIR)/sessions
	@echo "Views: $(1)"
	VIEWS_STEP=$(1) VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_FROM)/final.spef \
	  VIEWS_MODEL_SDC=$(VIEWS_DIR)/sessions/undriven.sdc LAYOUT_THREADS=$(VIEWS_THREADS) \
	  $(PNR) flow/views.tcl > $(VIEWS_DIR)/sessions/$(1).log 2>&1 || { tail -40 $(VIEWS_DIR)/sessions/$(1).log; exit 1; }
	@grep -E "^Saved" $(VIEWS_DIR)/sessions/$(1).log
endef

# Write the abstract, the constraints and the pin order from the database
$(VIEWS_ABSTRACT) &: PNR_THREADS = $(VIEWS_THREADS)
$(VIEWS_ABSTRACT) &: flow/views.tcl $(LAYOUT_SDC) $(VIEWS_DB)
	$(call views_session,abstract)

# Drop the port drivers from the constraints of the timing views
# The timing model adds the driving cell's delay at the clock port to every arc, which the top then counts twice.
$(VIEWS_DIR)/sessions/undriven.sdc: $(LAYOUT_SDC)
	@mkdir -p $(VIEWS_DIR)/sessions
	sed '/^set_driving_cell /d' $< > $@
	@if grep -n set_driving_cell $@; then echo "Views: $@ still sets a driving cell"; exit 1; fi

# Write each corner's timing view in a session of its own
# With several corners loaded, every view gets the slow corner's clock to output delay.
$(VIEWS_DIR)/laburnum_ser_%.lib: PNR_THREADS = $(VIEWS_THREADS)
$(VIEWS_DIR)/laburnum_ser_%.lib: flow/views.tcl $(VIEWS_DIR)/sessions/undriven.sdc $(VIEWS_DB)
	$(call views_session,$*)

# Copy the netlist, parasitics and GDS that the flow wrote
$(VIEWS_DIR)/laburnum_ser.v: $(VIEWS_DB)
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_FROM)/final.v $@

$(VIEWS_DIR)/laburnum_ser.spef: $(VIEWS_DB)
	@mkdir -p $(VIEWS_DIR)
	cp $(VIEWS_FROM)/final.spef $@

$(VIEWS_DIR)/laburnum_ser.gds: $(VIEWS_FROM)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

# Print the clock insertion delay and port timing of the timing views as they stand
views-figures:
	scripts/liberty_figures $(VIEWS_TIMING)

# Compare the floorplan's pin order with the committed copy that the neighbors build against
PIN_ORDER ?= doc/pin_order.txt
pin-order: $(LAYOUT_DIR)/1_floorplan.odb
	@if tail -n +2 $(PIN_ORDER) | diff - $(LAYOUT_DIR)/pin_order.txt; then \
	  echo "pin-order: $(LAYOUT_DIR)/pin_order.txt matches $(PIN_ORDER)"; \
	else \
	  echo "pin-order: pins moved, copy $(LAYOUT_DIR)/pin_order.txt to $(PIN_ORDER) below its first line"; exit 1; \
	fi

clean_layout:
	rm -rf $(LAYOUT_DIR)
