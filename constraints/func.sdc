# Laburnum-SER functional mode

# Core clock
create_clock -name core_clk -period 689 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Fabric clock
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold 60 [get_clocks fabric_clk]

# Test pins
# Test mode bypasses the reset synchronizers, so it is held off in functional operation.
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::scan_enable_free]} {
  # Scan shift is off in functional operation. The layout flow sets scan_enable_free so that its hold repair also sees the shift paths.
  set_case_analysis 0 [get_ports scan_en]
}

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

# Command stream and AXI read master
set fabric_side_inputs [get_ports -filter "direction == input" {cmd_* m_axi_*}]
set fabric_side_outputs [get_ports -filter "direction == output" {cmd_* m_axi_*}]
set_input_delay {*}$core_outside -max 310 $fabric_side_inputs
set_input_delay {*}$core_outside -min 0 $fabric_side_inputs
set_output_delay {*}$core_outside -max 276 $fabric_side_outputs
set_output_delay {*}$core_outside -min 0 $fabric_side_outputs

# Output stream to the transport engine
set stream_inputs [get_ports -filter "direction == input" out_*]
set stream_outputs [get_ports -filter "direction == output" out_*]
set_input_delay {*}$core_outside -max 242 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 242 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# AHB-Lite schema port
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Scan ports, chain 0 on the fabric clock
set_input_delay {*}$fabric_outside -max 250 [get_ports {scan_in[0]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$fabric_outside -max 250 [get_ports {scan_out[0]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[0]}]
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 250 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 250 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Raw resets
# Both resets assert asynchronously and are released through the reset synchronizers, so they are bounded to one core period and have no hold check.
set_max_delay 689 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
# Hold at a reset input is not defined, because it has no clock.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# Crossings between the two clocks
# The clocks are asynchronous. Every crossing ends at a synchronizer or at data held by a synchronized handshake, so it is bounded to one core period for skew between bits.
set_max_delay 689 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# The clocks are asynchronous. Every crossing ends at a synchronizer or at data held by a synchronized handshake, so it is bounded to one core period for skew between bits.
set_max_delay 689 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so no hold relation exists between them.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
