# Placement and scan stitching

source flow/setup.tcl
source flow/scan.tcl
load_stage 2_power
set_layout_layers

# Buffer the ports
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Place globally a first time
set density $::env(PLACE_DENSITY)
global_placement -skip_io -density $density -timing_driven -routability_driven
puts "Place: first global placement done"

# Give every tied input its own tie cell
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L

# Stitch the chains by location and buffer scan_en
stitch_scan_chains $layout_dir/scan_chains.txt
buffer_net_by_bins scan_en 22.0 BUFx4_ASAP7_75t_L scan_enable_leaf
buffer_net_by_bins scan_en 90.0 BUFx8_ASAP7_75t_L scan_enable_trunk

# Place again around the scan wiring
global_placement -skip_io -incremental -density $density -timing_driven -routability_driven
puts "Place: second global placement done"

# Repair slew, load and long wires, then setup
estimate_parasitics -placement
repair_design
if {$::env(REPAIR_SETTINGS_TCL) ne ""} {
  source $::env(REPAIR_SETTINGS_TCL)
}
repair_timing -setup -setup_margin 10 -max_utilization 75
detailed_placement
optimize_mirroring
check_placement

# Report timing at placement with ideal clocks
estimate_parasitics -placement
report_stage 3_place
report_failing_units $layout_dir/3_place_units.rpt
puts [format "Timing: placement setup WNS %.1f ps, TNS %.1f ps" [worst_slack -max] [total_negative_slack -max]]

save_stage 3_place

# Judge congestion by a global route, after saving so that the database keeps no routes
global_route -allow_congestion -congestion_report_file $layout_dir/3_place_congestion.rpt
