# Kit update ECO on the routed database

source flow/setup.tcl
set kit_dir $::env(KIT_UPDATE_DIR)
set eco_dir $::env(ECO_DIR)
set block_rules $platform/rcx_patterns.rules
set updated_rules $kit_dir/rcx_patterns.rules
set figures_file [open $eco_dir/eco_figures.txt w]

# Read the frozen database and its constraints
set ::clock_tree_built 1
read_db $::env(ECO_START)
pad_cells
set ::scan_enable_free 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
set_layout_layers
set block [ord::get_db_block]

# Keep the start as DEF for the sign-off's frozen check
write_def $eco_dir/frozen.def

# Load the updated layer RC
source $kit_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Bar the banned cells from every repair
set banned [dict create]
set stream [open $kit_dir/banned_cells.txt]
foreach name [split [string trim [read $stream]] "\n"] {
  dict set banned $name 1
}
close $stream
set_dont_use [dict keys $banned]
puts "ECO: [dict size $banned] banned cells barred"

# Tell fill, decap and tap cells apart
proc physical_only {inst} {
  return [regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]
}

# Map each logic cell to its master
proc logic_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![physical_only $inst]} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  return $masters
}

# Find the instances of banned cells
proc banned_instances {} {
  global banned
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Read the constraints again on the wires that are in place
# The port budgets count from the register whose clock arrives nearest the mean, chosen as the constraints are
# read, so each extraction and estimate needs a fresh read. The layer RC stays the updated kit's.
proc refresh_port_budgets_updated {} {
  set ::scan_enable_free 1
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
}

# Extract the routed wires with one set of rules and time both corners on them
proc extract_with {rules spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  refresh_port_budgets_updated
}

# Report setup and hold at both corners, and keep the figures
proc report_figures {label} {
  global figures_file
  set line [format "%-14s setup slow %7.1f fast %7.1f TNS slow %9.1f  hold slow %6.1f fast %6.1f  failing %d" $label \
    [worst_slack -max -corner slow] [worst_slack -max -corner fast] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner slow] [worst_slack -min -corner fast] [sta::endpoint_violation_count max]]
  puts "ECO: $line"
  puts $figures_file $line
  flush $figures_file
}

# Sign each net by its pins, their places and their cells' footprints
# Threshold-voltage flavors share a footprint, so a swap of flavor alone leaves the wires as they are.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} footprint
      lassign [$inst getLocation] x y
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]:$footprint@$x,$y
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Find the clock tree's cells: buffers and inverters on clock nets, and the clock gates
proc clock_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^ICG} [[$inst getMaster] getName]]} {
      lappend found $inst
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && $net ne "" && [$net getSigType] eq "CLOCK"} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# Read the replacements for the banned logic cells, found by function
set swap_rules [dict create]
set stream [open $eco_dir/swaps.txt]
foreach line [split [string trim [read $stream]] "\n"] {
  dict set swap_rules [lindex $line 0] [lrange $line 1 end]
}
close $stream
puts "ECO: [dict size $swap_rules] replacement rules for banned logic cells"

# Find the LVT twin of an SLVT flop or latch
proc flop_twin {master_name} {
  if {[regexp {^((?:DFF|SDF|DHL|DLL)\w*)_ASAP7_75t_SL$} $master_name -> base]
      && [[ord::get_db] findMaster ${base}_ASAP7_75t_L] ne "NULL"} {
    return ${base}_ASAP7_75t_L
  }
  return ""
}

# Tell whether a pin map keeps every name
proc same_pins {map} {
  foreach {old new} $map {
    if {$old ne $new} {
      return 0
    }
  }
  return 1
}

# Place a new cell of a master beside a location
proc new_cell {master_name name x y orient} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Connect a cell's pins to the nets of the banned cell's pins, by a pin map
proc connect_by_map {inst nets map} {
  foreach {old new} $map {
    if {[dict exists $nets $old]} {
      [$inst findITerm $new] connect [dict get $nets $old]
    }
  }
}

# Rebuild a banned cell as one or two allowed cells under its name
# Kinds: size (one cell, pins renamed by the map), invert (the complement's cell and an inverter), split
# (an inner cell feeding one pin of an outer cell).
proc rebuild_cell {inst kind rule} {
  set block [ord::get_db_block]
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && $net ne "" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  switch $kind {
    size {
      lassign $rule master map
      connect_by_map [new_cell $master $name $x $y $orient] $nets $map
      return 0
    }
    invert {
      lassign $rule main inverter output
      lassign $main master map main_output
      lassign $inverter inverter_master inverter_input inverter_output
      set middle [odb::dbNet_create $block ${name}_eco_net]
      set cell [new_cell $master $name $x $y $orient]
      connect_by_map $cell $nets $map
      [$cell findITerm $main_output] connect $middle
      set added [new_cell $inverter_master ${name}_eco_inv $x $y $orient]
      [$added findITerm $inverter_input] connect $middle
      if {[dict exists $nets $output]} {
        [$added findITerm $inverter_output] connect [dict get $nets $output]
      }
      return 1
    }
    split {
      lassign $rule inner outer output
      lassign $inner inner_master inner_map inner_output
      lassign $outer outer_master outer_map join_pin outer_output
      set middle [odb::dbNet_create $block ${name}_eco_net]
      set added [new_cell $inner_master ${name}_eco_inner $x $y $orient]
      connect_by_map $added $nets $inner_map
      [$added findITerm $inner_output] connect $middle
      set cell [new_cell $outer_master $name $x $y $orient]
      connect_by_map $cell $nets $outer_map
      [$cell findITerm $join_pin] connect $middle
      if {[dict exists $nets $output]} {
        [$cell findITerm $outer_output] connect [dict get $nets $output]
      }
      return 1
    }
  }
  error "unknown replacement kind $kind for $name"
}

# Time the frozen layout on the kit's rules
set start_masters [logic_masters]
extract_with $block_rules $eco_dir/frozen.spef
report_figures frozen

# Time the frozen layout on the updated rules
# The swapped cells' pins no longer match the routed wires, so the swaps and repairs are timed on
# these parasitics, and the layout is extracted again only once it is routed.
extract_with $updated_rules $eco_dir/updated.spef
report_figures updated
set banned_before [llength [banned_instances]]
puts "ECO: $banned_before banned instances in the frozen database"

# Keep the clock tree as it was built
# Repairs leave its cells alone, and each legalization holds them in place, since a buffer beside a resized
# cell would otherwise move by a site.
set clock_cells [clock_instances]
foreach inst $clock_cells {
  set_dont_touch [get_cells [$inst getName]]
}
puts "ECO: [llength $clock_cells] clock tree cells kept in place"

# Take the fill out, so that resized and new cells find room
set signatures_before [net_signatures]
remove_fillers

# Swap every banned instance for an allowed cell of the same function
# Flops go to their LVT twin. Logic cells go to the nearest allowed drive, else to the complement's cell
# and an inverter, since several AOI and OAI families have no drive but the banned one. Two cells in series
# are the last resort, since the frozen check takes them as a change of logic.
set swapped 0
set added_cells 0
set kinds [dict create flop 0 size 0 invert 0 split 0]
set sized [dict create]
foreach inst [banned_instances] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  set twin [flop_twin $master_name]
  if {$twin ne ""} {
    replace_cell $name $twin
    dict incr kinds flop
  } elseif {[dict exists $swap_rules $master_name]} {
    set rule [dict get $swap_rules $master_name]
    set kind [lindex $rule 0]
    if {$kind eq "size"} {
      set candidates [lindex $rule 1]
      lassign [lindex $candidates 0] master map
      if {[same_pins $map]} {
        replace_cell $name $master
      } else {
        rebuild_cell $inst size [lindex $candidates 0]
      }
      dict set sized $name [lrange $candidates 1 end]
    } else {
      incr added_cells [rebuild_cell $inst $kind [lrange $rule 1 end]]
    }
    dict incr kinds $kind
  } else {
    error "no allowed cell of the same function for $name ($master_name)"
  }
  incr swapped
}
puts "ECO: swapped $swapped banned instances ([join [lmap {kind count} $kinds {list $kind $count}] {, }]), $added_cells cells added"

# Connect the new cells to the supplies
global_connect

# Time the swapped layout on the wires as they were
report_figures swapped

# Time the swaps on placement estimates, since the swapped pins no longer match the wires
estimate_parasitics -placement
refresh_port_budgets_updated
report_figures estimated

# Step a swapped cell up through its family's drives where a path through it fails
# A step is kept only where it raises the worst slack at the cell's pins and at the pins of the cells
# that drive it, since a larger input slows the cell ahead of it.
proc cell_slack {name} {
  set pins [get_pins -quiet $name/*]
  foreach pin [get_pins -quiet $name/*] {
    if {[get_property $pin direction] eq "input"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          lappend pins $driver
        }
      }
    }
  }
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}
set stepped 0
dict for {name candidates} $sized {
  set best_slack [cell_slack $name]
  if {[llength $candidates] == 0 || $best_slack >= 0} {
    continue
  }
  set best_master [[[$block findInst $name] getMaster] getName]
  set start_master $best_master
  foreach candidate $candidates {
    lassign $candidate master map
    if {![same_pins $map]} {
      break
    }
    replace_cell $name $master
    set slack [cell_slack $name]
    if {$slack > $best_slack} {
      set best_slack $slack
      set best_master $master
    }
  }
  if {[[[$block findInst $name] getMaster] getName] ne $best_master} {
    replace_cell $name $best_master
  }
  if {$best_master ne $start_master} {
    incr stepped
  }
}
puts "ECO: stepped $stepped swapped cells up a drive"
report_figures stepped

# Repair, legalize the changed cells with every other cell locked, and reroute the changed nets
# Setup is repaired by sizing, Vt swaps and buffering alone, without the last pass, which may change the clock tree.
# Hold is repaired only where it fails: a margin on ends that already meet hold pads hundreds of them.
proc repair_round {label margin masters_before signatures_before} {
  global block eco_dir updated_rules clock_cells
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $margin -sequence "sizeup,vt_swap,buffer" -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_last_gasp
  if {[worst_slack -min -corner slow] < 0 || [worst_slack -min -corner fast] < 0} {
    repair_timing -hold -hold_margin 3
  }

  set locked {}
  dict for {name master} [logic_masters] {
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq $master} {
      set inst [$block findInst $name]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  foreach inst $clock_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement

  set rerouted 0
  dict for {name pins} [net_signatures] {
    if {![dict exists $signatures_before $name] || [dict get $signatures_before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL" && [$net getWire] ne ""} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  global_route -end_incremental
  puts "ECO: $label rerouting $rerouted nets"
  detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1 \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  set violations [detailed_route_num_drvs]
  puts "ECO: $label $violations router violations"
  extract_with $updated_rules $eco_dir/$label.spef
  report_figures $label
  return [list $rerouted $violations]
}

# Read the repair settings of the router in use
if {[info exists ::env(ECO_REPAIR_SETTINGS_TCL)] && $::env(ECO_REPAIR_SETTINGS_TCL) ne ""} {
  source $::env(ECO_REPAIR_SETTINGS_TCL)
}

# Repair the swaps once on the extracted wires
# The round aims further, since the placement estimate misses the new wires.
lassign [repair_round round_1 10 $start_masters $signatures_before] rerouted violations

# Take a clock gate whose enable still misses setup to its LVT twin
# Sizing and buffering could not win back what the swaps cost on some enable paths, and the gate's own setup
# time is the largest step on them (66 ps at RVT, about 13 ps less at LVT). The twin has the same footprint,
# pins and place, so no wire changes; sign-off's frozen table lists these gates under except.
set gates_swapped {}
foreach inst $clock_cells {
  set name [$inst getName]
  if {![regexp {^(ICG\w*)_ASAP7_75t_R$} [[$inst getMaster] getName] -> base]} {
    continue
  }
  set slack [get_property [get_pins $name/ENA] slack_max]
  if {[string is double -strict $slack] && $slack < 0} {
    unset_dont_touch [get_cells $name]
    replace_cell $name ${base}_ASAP7_75t_L
    set_dont_touch [get_cells $name]
    lappend gates_swapped $name
  }
}
puts "ECO: [llength $gates_swapped] clock gates taken to LVT: [join $gates_swapped {, }]"
report_figures gates

# Repair again while setup is under the aim or hold fails
# The aim allows for sign-off's extraction, which times some paths slower than the ECO's own: on the ECO of the
# fourteenth run's database, a read-buffer macro path into the field extractor 3.3 ps slower, mostly in the
# capture clock's tree.
set setup_aim 5
for {set round 2} {$round <= 4} {incr round} {
  if {[worst_slack -max -corner slow] >= $setup_aim && [worst_slack -min -corner slow] >= 0 && [worst_slack -min -corner fast] >= 0} {
    break
  }
  lassign [repair_round round_$round 8 [logic_masters] [net_signatures]] round_rerouted violations
  incr rerouted $round_rerouted
}

# Take the RVT cells on the paths still under the aim to their LVT twins
# The repair rounds end with their steps judged not worth the area, and an LVT twin costs no area, keeps the
# footprint and pins, and leaves the wires as they are. The clock tree is left alone.
proc lvt_twin {master_name} {
  global banned
  if {[regexp {^(\w+)_ASAP7_75t_R$} $master_name -> base]} {
    set twin ${base}_ASAP7_75t_L
    if {[[ord::get_db] findMaster $twin] ne "NULL" && ![dict exists $banned $twin]} {
      return $twin
    }
  }
  return ""
}
set clock_names [dict create]
foreach inst $clock_cells {
  dict set clock_names [$inst getName] 1
}
set taken_to_lvt 0
foreach corner {slow} {
  foreach path [find_timing_paths -path_delay max -corner $corner -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $setup_aim] {
    foreach point [get_property $path points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} {
        continue
      }
      set inst [[ord::get_db_block] findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [dict exists $clock_names [$inst getName]]} {
        continue
      }
      set twin [lvt_twin [[$inst getMaster] getName]]
      if {$twin ne ""} {
        replace_cell [$inst getName] $twin
        incr taken_to_lvt
      }
    }
  }
}
puts "ECO: $taken_to_lvt cells on paths under the aim taken to LVT"
report_figures lvt

# Repair hold once more if the faster cells broke it
if {[worst_slack -min -corner slow] < 0 || [worst_slack -min -corner fast] < 0} {
  lassign [repair_round hold 8 [logic_masters] [net_signatures]] round_rerouted violations
  incr rerouted $round_rerouted
}

# Count signal nets left without wires
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && ([$net getWire] eq "NULL" || [$net getWire] eq "")} {
    incr unrouted
  }
}
puts "ECO: $unrouted signal nets without wires"

# Fill the rows again, as the flow does
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# Count what changed against the frozen database
set added 0
set resized 0
set final_masters [logic_masters]
dict for {name master} $final_masters {
  if {![dict exists $start_masters $name]} {
    incr added
  } elseif {[dict get $start_masters $name] ne $master} {
    incr resized
  }
}
set removed 0
dict for {name master} $start_masters {
  if {![dict exists $final_masters $name]} {
    incr removed
  }
}
set banned_after [llength [banned_instances]]
set counts "banned $banned_before -> $banned_after, swapped $swapped, resized $resized, added $added, removed $removed, nets rerouted $rerouted, router violations $violations, unrouted $unrouted"
puts "ECO: $counts"
puts $figures_file $counts

# Stop before writing if a banned instance or an unrouted net is left
if {$banned_after > 0 || $unrouted > 0} {
  error "$banned_after banned instances and $unrouted unrouted nets left after the ECO"
}

# Write the database, DEF and netlist before extraction
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v
puts "Saved $eco_dir/final.odb, final.def and final.v"

# Time the ECO'd layout on the updated rules
extract_with $updated_rules $eco_dir/final.spef
report_figures repaired
report_stage eco
close $figures_file
