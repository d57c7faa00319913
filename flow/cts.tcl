# Clock tree and repair

source flow/setup.tcl
load_stage 3_place
set_layout_layers
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set middle_y [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]

# Take the SRAM clock pins off the clock, to hang them on the register tree later
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[lsearch -exact {clk rclk wclk} [[$iterm getMTerm] getName]] >= 0} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "Clock: took [llength $macro_clock_pins] SRAM clock pins off the tree"

# Merge the macro row's spans, so that trunk cells stand between them
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [expr {[ord::dbu_to_microns [$box xMin]] - 2.0}] [expr {[ord::dbu_to_microns [$box xMax]] + 2.0}]]
  }
}
set blocked {}
foreach span [lsort -real -index 0 $spans] {
  if {[llength $blocked] > 0 && [lindex $span 0] <= [lindex $blocked end 1]} {
    lset blocked end 1 [expr {max([lindex $blocked end 1], [lindex $span 1])}]
  } else {
    lappend blocked $span
  }
}
proc free_x {x} {
  global blocked
  foreach span $blocked {
    lassign $span west east
    if {$x > $west && $x < $east} {
      return [expr {($x - $west) < ($east - $x) ? $west : $east}]
    }
  }
  return $x
}

# Split the core clock sinks into eight taps along the strip
set taps 8
set clock_net [[$block findBTerm core_clk] getNet]
set segment [expr {($core_east - $core_west) / $taps}]
set tap_sinks [lrepeat $taps {}]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  set tap [expr {min($taps - 1, max(0, int(([ord::dbu_to_microns $x] - $core_west) / $segment)))}]
  lset tap_sinks $tap [concat [lindex $tap_sinks $tap] [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]]
}

# Build the taps and a balanced tree of equal branches above them
set tap_cell BUFx12f_ASAP7_75t_L
set level {}
for {set tap 0} {$tap < $taps} {incr tap} {
  set x [free_x [expr {$core_west + ($tap + 0.5) * $segment}]]
  set sinks [lindex $tap_sinks $tap]
  if {[llength $sinks] == 0} {
    lappend level [list "" $x]
    continue
  }
  set buffer [insert_buffer -buffer_cell $tap_cell -net core_clk -load_pins $sinks \
    -location [list $x $middle_y] -buffer_name clock_tap_$tap -net_name clock_tap_$tap]
  lappend level [list [get_name $buffer] $x]
  puts "Clock: tap $tap at x $x drives [llength $sinks] sinks"
}
set depth 0
while {[llength $level] > 1} {
  set upper {}
  foreach {left right} $level {
    set x [free_x [expr {([lindex $left 1] + [lindex $right 1]) / 2.0}]]
    set pins {}
    foreach child [list $left $right] {
      if {[lindex $child 0] ne ""} {
        lappend pins [get_pins [lindex $child 0]/A]
      }
    }
    if {[llength $pins] == 0} {
      lappend upper [list "" $x]
      continue
    }
    set name clock_branch_${depth}_[llength $upper]
    set buffer [insert_buffer -buffer_cell $tap_cell -net core_clk -load_pins $pins -load_pins_on_diff_nets \
      -location [list $x $middle_y] -buffer_name $name -net_name $name]
    lappend upper [list [get_name $buffer] $x]
  }
  set level $upper
  incr depth
}

# Drive the trunk from the west pin to the middle of the strip
lassign [lindex $level 0] middle_name middle_x
set root [insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net core_clk -load_pins [list [get_pins $middle_name/A]] \
  -location [list [free_x [expr {$core_west + 4.0}]] $middle_y] -buffer_name clock_trunk -net_name clock_trunk]
puts "Clock: trunk from the west pin to x $middle_x, $depth levels of branches to $taps taps"

# Fix the trunk cells in place
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_tap* [$inst getName]] || [string match clock_branch* [$inst getName]] || [string match clock_trunk* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Keep the trunk as built, and build the leaves below the taps and gates, balanced as one tree
foreach inst [$block getInsts] {
  if {[regexp {^clock_(branch|trunk)} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
}
set_dont_touch [get_nets [$clock_net getName]]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -sink_clustering_size 24 {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Free the trunk's nets for the SRAM clock buffers, keeping its cells
foreach net [$block getNets] {
  if {[regexp {^clock_(branch|trunk)} [$net getName]] || [$net getName] eq [$clock_net getName]} {
    unset_dont_touch [get_nets [$net getName]]
  }
}

# Clock arrival at a register pin at the slow corner, midway between early and late
proc register_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {[regexp {\(core_clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Latest register arrival below a clock net, remembered for the pass
proc latest_below {net} {
  global latest_cache
  set name [$net getName]
  if {[info exists latest_cache($name)]} {
    return $latest_cache($name)
  }
  set latest ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst getMaster] eq "" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[regexp {^(BUF|INV|ICG)} $master]} {
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      set child [[$inst findITerm $output] getNet]
      if {$child eq "NULL" || $child eq ""} {
        continue
      }
      set arrival [latest_below $child]
    } else {
      set arrival [register_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    }
    if {$arrival ne "" && ($latest eq "" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  set latest_cache($name) $latest
  return $latest
}

# Pad early branches with delay buffers, from the top of the tree down
# A pass fills part of each gap, since a buffer's delay depends on the load it takes over.
proc pad_branches {net target step shift} {
  global padded
  set latest [latest_below $net]
  if {$latest eq ""} {
    return
  }
  set gap [expr {$target - $latest - $shift}]
  if {$gap >= $step && ![string match core_clk [$net getName]]} {
    set count [expr {max(1, int(0.6 * $gap / $step))}]
    # Skip a branch whose nets the tree builder left untouchable; its children are padded instead
    set inserted 0
    for {set index 0} {$index < $count} {incr index} {
      set name clock_pad_[expr {$padded + 1}]
      if {[catch {insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [$net getName] -buffer_name $name -net_name $name} message]} {
        puts "Clock: no pad on [$net getName]: $message"
        break
      }
      incr padded
      incr inserted
    }
    set shift [expr {$shift + $inserted * $step}]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|ICG)} $master]} {
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      set child [[$inst findITerm $output] getNet]
      if {$child ne "NULL" && $child ne ""} {
        pad_branches $child $target $step $shift
      }
    }
  }
}

# Tell whether a net hangs on core_clk through buffers and inverters alone
proc ungated_core_net {net} {
  for {set hops 0} {$hops < 32} {incr hops} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "core_clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Clock each SRAM from its own buffer, on the net above the nearest ungated leaf of the register tree
# The leaf's own driver cannot take an SRAM's clock load, and the buffer stands in for that driver's delay.
set leaves {}
foreach net [$block getNets] {
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0 && [ungated_core_net $net]} {
    lassign [[$net getFirstOutput] getAvgXY] ok x y
    lappend leaves [list $net $x $y]
  }
}
set macro_pins [dict create]
foreach iterm $macro_clock_pins {
  dict lappend macro_pins [[$iterm getInst] getName] $iterm
}
dict for {macro iterms} $macro_pins {
  lassign [[lindex $iterms 0] getAvgXY] ok pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set parent [[[$best getFirstOutput] getInst] findITerm A]
  set parent_net [$parent getNet]
  set pins {}
  foreach iterm $iterms {
    $iterm connect $parent_net
    lappend pins [get_pins $macro/[[$iterm getMTerm] getName]]
  }
  set side [expr {[[[lindex $iterms 0] getInst] getOrient] eq "R0" ? -3.0 : 3.0}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [$parent_net getName] -load_pins $pins \
    -location [list [expr {[ord::dbu_to_microns $pin_x] + $side}] [ord::dbu_to_microns $pin_y]] \
    -buffer_name sram_clock -net_name sram_clock
}
puts "Clock: [dict size $macro_pins] SRAMs clocked from their own buffers off [llength $leaves] register leaves"
detailed_placement
estimate_parasitics -placement

# Register arrivals of core_clk at the slow corner, sorted
proc register_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[regexp {^(ICG|fake)} [get_property $cell ref_name]]} {
      continue
    }
    set arrival [register_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return [lsort -real $arrivals]
}

# Balance the leaves to one latency, padding the early branches up to the 95th percentile
set padded 0
set arrivals [register_arrivals]
set target [lindex $arrivals [expr {int(0.95 * [llength $arrivals])}]]
for {set pass 0} {$pass < 4} {incr pass} {
  array unset latest_cache
  set arrivals [register_arrivals]
  set count [llength $arrivals]
  puts [format "Clock: pass %d, core_clk arrivals %.1f to %.1f ps, median %.1f, target %.1f" \
    $pass [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {$count / 2}]] $target]
  pad_branches $clock_net $target 25.0 0.0
  estimate_parasitics -placement
}
set arrivals [register_arrivals]
puts [format "Clock: %d delay buffers, core_clk arrivals %.1f to %.1f ps, median %.1f" \
  $padded [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {[llength $arrivals] / 2}]]]

# Time with the built tree and repair
set ::clock_tree_built 1
read_layout_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
refresh_port_budgets
report_clock_skew -digits 1
# Repair setup to the sign-off margin of 20 ps at SS that the plan keeps
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
set arrivals [register_arrivals]
puts [format "Clock: after repair, core_clk arrivals %.1f to %.1f ps, median %.1f" \
  [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {[llength $arrivals] / 2}]]]
report_stage 4_cts
puts [format "Timing: clock tree setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

save_stage 4_cts
