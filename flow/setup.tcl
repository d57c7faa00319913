# Layout session setup

set design laburnum_ser
set platform $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set lib_dir $platform/lib/NLDM

# Pin the thread count so runs repeat
set_thread_count $::env(LAYOUT_THREADS)

# Read the technology, cells and macros
set macro_masters {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# Read both corners
define_corners slow fast
foreach {corner pvt} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_2*.lib.gz]] 0]
    }
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Route signals and clocks on their layers
proc set_layout_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
}

# Load a stage database and its constraints
proc load_stage {stage} {
  global layout_dir
  read_db $layout_dir/$stage.odb
  read_layout_constraints
  pad_cells
}

# Keep a free site beside each OAI31xp67
# Its A1 and A3 pins lie on the cell's edges, and two abutting ones left the only router violations
# (end-of-line spacing on M2) of the run fractional_drives.
proc pad_cells {} {
  set_placement_padding -masters [lmap vt {L R SL} {string cat OAI31xp67_ASAP7_75t_ $vt}] -left 1 -right 1
}

proc read_layout_constraints {} {
  global platform
  set ::scan_enable_free 1
  read_sdc $::env(LAYOUT_SDC)
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Keep repairs off clock gates, flops without a scan twin and physical cells
# The clock gates stay the RTL's own cells, and DFFHQx4 has no scan twin in the kit.
set_dont_use {ICG* DFFHQx4*}
set_dont_use {TAPCELL* FILLER* DECAP*}

# Save a stage database with its DEF
proc save_stage {stage} {
  global layout_dir
  write_db $layout_dir/$stage.odb
  write_def $layout_dir/$stage.def
  puts "Saved $layout_dir/$stage.odb"
}

# Report setup and hold at both corners
proc report_stage {stage} {
  global layout_dir
  set report $layout_dir/$stage.rpt
  tee -file $report {report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 -corner slow}
  tee -append -file $report {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 -corner fast}
  tee -append -file $report {report_worst_slack -max -digits 1}
  tee -append -file $report {report_tns -digits 1}
  tee -append -file $report {report_worst_slack -min -digits 1}
  tee -append -file $report {report_design_area}
}

# Count failing setup paths by the units at their two ends
proc report_failing_units {file_name {limit 5000}} {
  set counts [dict create]
  set worst [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0] {
    set ends {}
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      set parts [split [get_full_name $pin] .]
      set unit [join [lrange $parts 0 [expr {min(1, [llength $parts] - 2)}]] .]
      regsub {/[^/]*$} $unit {} unit
      lappend ends [expr {$unit eq "" ? "top" : $unit}]
    }
    set key [join $ends " -> "]
    dict incr counts $key
    set slack [get_property $path slack]
    if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
      dict set worst $key $slack
    }
  }
  set file [open $file_name w]
  puts $file [format "%-60s %8s %10s" "start unit -> end unit" endpoints worst_ps]
  foreach key [lsort -command {apply {{a b} {
    upvar 1 worst worst
    expr {[dict get $worst $a] < [dict get $worst $b] ? -1 : 1}
  }}} [dict keys $counts]] {
    puts $file [format "%-60s %8d %10.1f" $key [dict get $counts $key] [dict get $worst $key]]
  }
  close $file
  puts "Timing: failing endpoints by unit in $file_name"
}

# Read the constraints again on the wires that are in place
# The port budgets count from the register whose clock arrives nearest the mean, chosen as the constraints are
# read. Chosen before the wires were in, it arrived 15 ps early against sign-off's at SS (release run of 17ffa69).
proc refresh_port_budgets {} {
  read_layout_constraints
  set_propagated_clock [all_clocks]
}

# Extract the routed wires and time both corners on them
proc extract_and_annotate {spef} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  refresh_port_budgets
}
