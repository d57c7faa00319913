# Routing

source flow/setup.tcl
set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route globally and repair on the routes
global_route -congestion_report_file $layout_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 3
detailed_placement
check_placement
global_route -congestion_report_file $layout_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage 5_global_route
puts [format "Timing: global route setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Route in detail on M2 to M7
detailed_route -output_drc $layout_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [detailed_route_num_drvs]
puts "Route: $violations violations after detailed routing"

save_stage 5_route
