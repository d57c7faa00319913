# Port skew case constraints
create_clock -name core_clk -period 689 [get_ports core_clk]
create_clock -name fabric_clk -period 2000 [get_ports fabric_clk]
set_clock_groups -asynchronous -group core_clk -group fabric_clk
set_input_delay -clock core_clk 310 [get_ports cmd_valid]
set_output_delay -clock core_clk 276 [get_ports cmd_ready]
set_output_delay -clock core_clk 242 [get_ports out_valid]
set_input_delay -clock fabric_clk 1000 [get_ports ahb_hsel]
set_output_delay -clock fabric_clk 1000 [get_ports ahb_hreadyout]
