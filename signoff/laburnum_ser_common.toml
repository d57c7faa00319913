include = "signoff/laburnum_ser.limits.toml"
design = "design.json"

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

# Command-active flag into the STATUS register
[[crossing]]
scheme = "synchroniser"
from = ["u_schema_store.commands_active"]
reason = "a registered level in the core domain, shown as STATUS bit 2 through a two-flop synchronizer; no data goes with it"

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

# Ports that the interface fixes or ignores
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_arlen[2]", "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_arsize", "m_axi_arburst", "m_axi_arcache", "m_axi_arprot"]
reason = "every read is 32-byte aligned, at most four beats, of 32-byte beats, INCR, normal non-cacheable bufferable and unprivileged, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hmastlock", "ahb_hprot", "ahb_htrans[0]", "m_axi_rlast"]
reason = "the AHB-Lite port ignores HBURST, HPROT and HMASTLOCK and tells NONSEQ and SEQ apart from IDLE and BUSY by HTRANS[1] alone; read beats are counted from arlen, so RLAST is not needed"
