include = "signoff/laburnum_ser.limits.toml"

# A variant of laburnum_ser, whose locked limits it includes
name = "laburnum_ser-eco"
design = "design.json"

[files]
synth = "build/synth/laburnum_ser.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The ECO starts from the frozen routed database, which it writes as DEF before any change
# Resizing and buffering change no port, pin, outline or clock tree, and leave the logic as the frozen netlist's.
# Placement is not kept, because legalization moves resized cells and the fill is placed anew. The macros stay fixed,
# and the ECO locks every cell that it does not change.
[frozen]
start = "build/eco/frozen.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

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
[platform]
lef = [
  "$FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef",
  "build/kit_update/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/kit_update/lef/asap7sc7p5t_28_R_1x_220121a.lef",
  "build/kit_update/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# Modes: functional first, then scan shift
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros, with the project's behavioral models
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# Scan chains are stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and their chains stitched by placement, after synthesis"

# Raw resets into the four reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "each raw reset asserts the synchronizers asynchronously and is released through two flops in each clock"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "test mode drives the resets straight from their pins, which the tester holds steady while the chains shift"

# Schema accesses: a held request with a synchronized handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_schema_loader.fabric_request*"]
reason = "the fabric side raises the request once the access is held and lowers it after the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_schema_loader.acknowledge*", "u_schema_store.schema_write_waiting*"]
reason = "the acknowledge of a schema access, and the waiting flag that the STATUS register shows"

[[crossing]]
scheme = "qualified"
from = ["u_schema_loader.fabric_held*", "u_schema_loader.fabric_upper*"]
reason = "held from before the request rises until the acknowledge returns, and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_schema_loader.core_held*"]
reason = "held from the acknowledge until the request falls, and taken on the synchronized acknowledge"

# Activity for power
[power]
workload = "test=workload"

# Pins without a functional budget: clocks, resets and test pins
[[timing.port]]
name = ["core_clk", "fabric_clk", "core_rst_n", "fabric_rst_n", "scan_en", "test_mode"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

# Shift mode: the functional ports keep their budgets, scan ports get 1 ns
[[timing.port]]
name = ["m_axi_*", "cmd_*", "out_*"]
modes = ["shift"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.276]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = ["ahb_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3

# Scan ports in functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3
