# Routing

source flow/setup.tcl
set ::clock_tree_built 1
load_stage 4_cts
set_propagated_clock [all_clocks]
set_layout_layers

# Route globally and repair on the routes
global_route -congestion_report_file $layout_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
refresh_port_budgets
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 3
detailed_placement
check_placement
global_route -congestion_report_file $layout_dir/congestion.rpt
estimate_parasitics -global_routing
report_stage 5_global_route
puts [format "Timing: global route setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

# Route in detail
detailed_route -output_drc $layout_dir/route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
puts "Route: [detailed_route_num_drvs] violations after the first detailed route"

# Sign each net by its pins and their places
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Repair hold and slew on extracted wires, then route what the repairs changed
proc repair_and_reroute {spef only_on_miss} {
  global layout_dir
  extract_and_annotate $spef
  puts [format "Timing: routed setup WNS %.1f ps, hold WNS %.1f ps before hold repair" [worst_slack -max] [worst_slack -min]]
  if {$only_on_miss && [worst_slack -min] >= 0 && [worst_slack -max] >= 0} {
    return 0
  }
  set before [net_signatures]
  global_route -start_incremental

  # Repair setup first where the routed wires miss it, since global routing's estimate can leave a near miss
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 3
  }
  repair_timing -hold -hold_margin 3
  repair_design
  detailed_placement
  set changed 0
  dict for {name pins} [net_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [[ord::get_db_block] findNet $name]
      if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
        odb::dbWire_destroy [$net getWire]
      }
      incr changed
    }
  }
  global_route -end_incremental
  puts "Route: hold repair changed $changed nets"
  detailed_route -output_drc $layout_dir/route_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  puts "Route: [detailed_route_num_drvs] violations after detailed routing"
  return $changed
}

# Repeat once, because the rerouted nets of a hold buffer can come out longer than the repair estimated
if {[repair_and_reroute $layout_dir/5_route_first.spef 0] > 0} {
  repair_and_reroute $layout_dir/5_route_second.spef 1
}

save_stage 5_route
