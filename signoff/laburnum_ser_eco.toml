include = "signoff/laburnum_ser_common.toml"

# A variant of laburnum_ser, with the same modes, macros, crossings and locked limits
name = "laburnum_ser-eco"

[files]
synth = "build/synth/laburnum_ser.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The ECO starts from the frozen routed database, which it writes as DEF before any change
# Swaps, resizing and buffering change no port, pin, outline or clock tree, but for the Vt of the clock gates
# listed under except. Placement is not kept, because legalization moves resized cells and the fill is placed anew.
# The macros stay fixed, and the ECO locks every cell that it does not change and every cell of the clock tree.
[frozen]
start = "build/eco/frozen.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
except = ["u_walker.u_emit_pass.g_queue*.u_queue_gate.u_icg", "u_walker.u_emit_pass.u_b2_gate.u_icg"]
reason = "The clock gates of the emit pass's descriptor queue and B2 stage may go from RVT to their LVT twin, in the same place and with the same sinks: the swaps of single-drive AOI and OAI cells on their enable paths cost more than sizing and buffering win back, and the gate's setup time is the largest step left on them"

# Corners of the updated kit: its extraction rules carry the added wire capacitance
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit_update/rcx_patterns.rules"

# Cell views of the updated kit, which leave out the banned cells
# The withdrawn cells' abstracts are read too, because the frozen check reads the start database with these views and
# the start still holds them. The project's banned-cell check fails on any instance of them in the ECO'd netlist.
[platform]
lef = [
  "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef",
  "build/kit_update/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/kit_update/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/kit_update/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
  "build/kit_update/lef/retired_cells.lef",
]
