# Laburnum-SER sign-off limits, from the specification
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 80,000 instances
cells = 160000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7; M8 and M9 carry power only
[routing]
top_layer = "M7"

# IR analysis estimate for every macro, whose views carry no power
[power]
macro_mw = { fakeram_256x64 = 2.5, fakeram7_256x32 = 2.5, fakeregfile_64x64 = 2.5, fakeregfile_128x64 = 2.5 }

# Functional clocks: core 1.45 GHz at SS, fabric 500 MHz asynchronous
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.689
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.060, 0.060]

# Scan shift at 200 MHz on both clock ports
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.060, 0.060]

# Fabric side: command stream and AXI4 read master
[[timing.port]]
name = ["m_axi_*", "cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.276]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3
against = "mean"

# Transport side, abutting: output stream and its ready
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.242]
output_ns = [0.0, 0.242]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3
against = "mean"

# AHB-Lite schema port on the fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3
against = "mean"

# Outline fixed at RTL freeze: 4:1 strip from 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 34507

# Throughput: one scalar field per cycle per lane, sustained across back-to-back messages
[[goal]]
figure = "bench_field_rate_per_lane"
min = 0.99

[[goal]]
figure = "bench_sustained_field_rate_per_lane"
min = 0.99

# String data at 32 B per cycle, also while a large object is buffered
[[goal]]
figure = "bench_string_bytes_per_cycle"
min = 31.7

[[goal]]
figure = "bench_string_bytes_per_cycle_large_root"
min = 31.7

# Pointer chase: registered read beat to registered dependent address, without contention
[[goal]]
figure = "bench_pointer_chase_cycles"
max = 5

[[goal]]
figure = "bench_chase_cycles_null_window"
max = 5

[[goal]]
figure = "bench_chase_cycles_fast_memory"
max = 5
