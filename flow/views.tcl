# Hand-off views

set design laburnum_ser
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set views_dir $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)

set_thread_count $::env(LAYOUT_THREADS)

# Read the final database
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]

# Read one corner's cells, and the macros' single view
# The abstract and the SDC take the slow corner, whose timing places the port budgets.
set pvt [expr {$step eq "abstract" ? "SS" : $step}]
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${pvt}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${pvt}_nldm_220123.lib
}
set macro_masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && [lsearch -exact $macro_masters $master] < 0} {
    lappend macro_masters $master
    read_liberty $lib_dir/$master.lib
  }
}

# Annotate the extracted wires and propagate the built clock tree
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1

# Write the abstract and the constraints as the tool reads them
if {$step eq "abstract"} {
  read_sdc $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views_dir/$design.sdc
  puts "Saved $views_dir/$design.sdc"
  # Cover each layer that the block uses with one obstruction over the whole outline
  # The block leaves no layer for routes over it, and a detailed obstruction would change with every wire that an ECO moves.
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  puts "Saved $views_dir/$design.lef"

  # Find each signal pin's edge and its place along it
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      error "port $name has [llength $boxes] pin shapes"
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {[$box yMax] == [$die yMax]} {
      lappend pins [list north $name $x $x [expr {[$die yMax] / double($dbu)}] $box]
    } elseif {[$box yMin] == [$die yMin]} {
      lappend pins [list south $name $x $x [expr {[$die yMin] / double($dbu)}] $box]
    } elseif {[$box xMin] == [$die xMin]} {
      lappend pins [list west $name $y [expr {[$die xMin] / double($dbu)}] $y $box]
    } elseif {[$box xMax] == [$die xMax]} {
      lappend pins [list east $name $y [expr {[$die xMax] / double($dbu)}] $y $box]
    } else {
      error "port $name does not lie on the die edge"
    }
  }

  # Write the pin order in the floorplan's groups, each counted from 0 along its edge
  # The groups repeat the floorplan's own, so that the frozen database gives back its floorplan file line for line.
  # The last groups take any pin that no group of its edge holds, so that a moved pin still shows.
  set pin_groups {
    north {m_axi_r*}
    north {cmd_* m_axi_ar*}
    south {out_*}
    west {*}
    north {*}
    south {*}
    east {*}
  }
  set pin_file [open $views_dir/pin_order.txt w]
  puts $pin_file "# edge index port layer x_um y_um"
  set written 0
  set left $pins
  foreach {edge patterns} $pin_groups {
    set members {}
    set others {}
    foreach pin $left {
      set matched 0
      if {[lindex $pin 0] eq $edge} {
        foreach pattern $patterns {
          if {[string match $pattern [lindex $pin 1]]} {
            set matched 1
          }
        }
      }
      if {$matched} {
        lappend members $pin
      } else {
        lappend others $pin
      }
    }
    set left $others
    set index 0
    foreach pin [lsort -real -index 2 $members] {
      lassign $pin edge name along x y box
      puts $pin_file [format "%s %d %s %s %.3f %.3f" $edge $index $name [[$box getTechLayer] getName] $x $y]
      incr index
      incr written
    }
  }
  close $pin_file
  if {$written != [llength $pins]} {
    error "wrote $written of [llength $pins] signal pins"
  }
  puts "Saved $views_dir/pin_order.txt"
  exit
}

# Write this corner's timing view
# The constraints carry no driving cell, because the model would add its delay at the clock port to every arc.
read_sdc $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$pvt -cell_name $design $views_dir/${design}_$pvt.lib
puts "Saved $views_dir/${design}_$pvt.lib"
