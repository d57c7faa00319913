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

# Extract the routed wires with one set of rules and time both corners on them
proc extract_with {rules spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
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

# Read an AOI or OAI drive as a number
proc drive_value {drive} {
  if {[string index $drive 0] eq "p"} {
    return [expr {double("0.[string range $drive 1 end]")}]
  }
  return [expr {double([string map {p .} $drive])}]
}

# Find the allowed cell of the same function: the LVT flop for an SLVT flop, else the next drive up in the same flavor
proc allowed_twin {master_name} {
  global banned
  set db [ord::get_db]
  if {[regexp {^(.*)_ASAP7_75t_SL$} $master_name -> base] && [$db findMaster ${base}_ASAP7_75t_L] ne "NULL"} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $base]} {
      return ${base}_ASAP7_75t_L
    }
  }
  if {![regexp {^((?:AOI|OAI)\d+)x(p?\d+(?:p\d+)?)_ASAP7_75t_([A-Z]+)$} $master_name -> family drive flavor]} {
    return ""
  }
  set best ""
  set best_drive 0
  foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[dict exists $banned $name]} {
        continue
      }
      if {[regexp {^((?:AOI|OAI)\d+)x(p?\d+(?:p\d+)?)_ASAP7_75t_([A-Z]+)$} $name -> other_family other_drive other_flavor]
          && $other_family eq $family && $other_flavor eq $flavor
          && [drive_value $other_drive] > [drive_value $drive]
          && ($best eq "" || [drive_value $other_drive] < $best_drive)} {
        set best $name
        set best_drive [drive_value $other_drive]
      }
    }
  }
  return $best
}

# Time the frozen layout on the kit's rules
set start_masters [logic_masters]
extract_with $block_rules $eco_dir/frozen.spef
report_figures frozen
set banned_before [llength [banned_instances]]
puts "ECO: $banned_before banned instances in the frozen database"

# Take the fill out, so that resized and new cells find room
set signatures_before [net_signatures]
remove_fillers

# Swap every banned instance for its allowed twin
set swapped 0
foreach inst [banned_instances] {
  set master_name [[$inst getMaster] getName]
  set twin [allowed_twin $master_name]
  if {$twin eq ""} {
    error "no allowed cell of the same function for [$inst getName] ($master_name)"
  }
  replace_cell [$inst getName] $twin
  incr swapped
}
puts "ECO: swapped $swapped banned instances"

# Time the swapped layout on the updated rules
extract_with $updated_rules $eco_dir/swapped.spef
report_figures swapped

# Repair slew and load, then setup, by sizing and buffering alone
# The last pass of setup repair may change the clock tree, so it is left out.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 3 -sequence "sizeup,buffer" -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_last_gasp

# Repair hold only where it fails
# A margin on ends that already meet hold pads hundreds of them and costs setup on the paths beside them.
if {[worst_slack -min -corner slow] < 0 || [worst_slack -min -corner fast] < 0} {
  repair_timing -hold -hold_margin 3
} else {
  puts "ECO: hold met at both corners, no hold repair"
}

# Legalize the new and resized cells, with every other cell locked
set repaired_masters [logic_masters]
set locked {}
dict for {name master} $repaired_masters {
  if {[dict exists $start_masters $name] && [dict get $start_masters $name] eq $master} {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Reroute the nets whose pins changed or moved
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
puts "ECO: rerouting $rerouted nets"
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1 \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
set violations [detailed_route_num_drvs]
puts "ECO: $violations router violations"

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
