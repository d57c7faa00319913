# Laburnum-SER scan shift mode

# Core clock
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name fabric_clk -period 5000 [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 60 [get_clocks fabric_clk]

# Test pins
# Shift mode selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# Test mode drives the resets straight from their pins while the chains shift.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Macros with a typical view only
set macro_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_check $macro_cells

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival fabric_clk]

# Scan chains, chain 0 on the fabric clock
set_input_delay {*}$fabric_outside -max 1000 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric_outside -max 1000 [get_ports {scan_out[0]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 1000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 1000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Functional ports at their functional budgets
set core_inputs [get_ports -filter "direction == input" {cmd_* m_axi_* out_*}]
set core_outputs [get_ports -filter "direction == output" {cmd_* m_axi_* out_*}]
set_input_delay {*}$core_outside -max 310 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 276 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Raw resets
# The resets stay asynchronous in test mode and reach every register through the bypass, so they are bounded to one shift period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# Hold at a reset input is not defined, because it has no clock.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Crossings between the two clocks
# The tester runs the clocks without a fixed phase, and no chain crosses between them, so functional crossings are bounded to one shift period.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The clocks have no fixed phase, so no hold relation exists between them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The tester runs the clocks without a fixed phase, and no chain crosses between them, so functional crossings are bounded to one shift period.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The clocks have no fixed phase, so no hold relation exists between them.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
