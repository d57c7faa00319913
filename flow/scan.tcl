# Scan insertion

set scan_chain_count 16

# Map a plain flop to its scan twin of the same drive and Vt
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> edge drive vt]} {
    return SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  return ""
}

# Flops of one clock that take part in scan
proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[string match $::env(SCAN_EXCLUDE) [$inst getName]]} {
      continue
    }
    if {[scan_twin $master] ne "" || [string match SDF* $master]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Replace a flop by its scan twin under the same name
proc swap_to_twin {inst twin} {
  set block [ord::get_db_block]
  set name [$inst getName]
  set scan [odb::dbInst_create $block $twin ${name}_scan]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && $net ne ""} {
      [$scan findITerm $pin] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan rename $name
}

# Swap every plain flop for its scan twin
proc swap_scan_flops {} {
  set db [ord::get_db]
  set swapped 0
  set kept {}
  set refused {}
  foreach clock {core_clk fabric_clk} {
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      set master [$inst getMaster]
      if {[$master isBlock] || [string match SDF* [$master getName]]} {
        continue
      }
      if {[string match $::env(SCAN_EXCLUDE) [$inst getName]] || [string match DFFASRHQN* [$master getName]]} {
        lappend kept [$inst getName]
        continue
      }
      set twin [scan_twin [$master getName]]
      if {$twin eq ""} {
        lappend refused "[$inst getName] ([$master getName])"
        continue
      }
      swap_to_twin $inst [$db findMaster $twin]
      incr swapped
    }
  }
  puts "Scan: swapped $swapped flops, kept [llength $kept] reset synchronizer flops out of scan"
  if {[llength $refused] > 0} {
    puts "Scan: no scan twin for [llength $refused] registers, such as [lrange $refused 0 4]"
    error "registers without a scan twin"
  }
}

# Net on a port, made if the port floats
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Net on a flop output, made if the output floats
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_out]
    $iterm connect $net
  }
  return $net
}

# Order flops in a serpentine, east along the lower half and back west along the upper half
proc serpentine {flops} {
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 2 $points]
  set half [expr {[llength $points] / 2}]
  set outward [lsort -integer -index 1 [lrange $points 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $points $half end]]
  set order {}
  foreach point [concat $outward $back] {
    lappend order [lindex $point 0]
  }
  return $order
}

# Tell whether a flop captures from another clock's flops
proc captures_crossing {inst other_flops} {
  set d_pin [get_pins [$inst getName]/D]
  foreach start [get_fanin -to $d_pin -startpoints_only -only_cells] {
    if {[dict exists $other_flops [get_full_name $start]]} {
      return 1
    }
  }
  return 0
}

# Stitch chains by location
proc stitch_scan_chains {report} {
  global scan_chain_count
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]

  # Split the core flops into bands from north to south
  set fabric [scan_flops fabric_clk]
  set core [scan_flops core_clk]
  set core_points {}
  foreach inst $core {
    lappend core_points [list $inst [lindex [$inst getLocation] 1]]
  }
  set core_points [lsort -integer -decreasing -index 1 $core_points]
  set bands [expr {$scan_chain_count - 1}]
  set chains [list [serpentine $fabric]]
  for {set band 0} {$band < $bands} {incr band} {
    set first [expr {$band * [llength $core_points] / $bands}]
    set last [expr {($band + 1) * [llength $core_points] / $bands - 1}]
    set members {}
    foreach point [lrange $core_points $first $last] {
      lappend members [lindex $point 0]
    }
    lappend chains [serpentine $members]
  }

  set file [open $report w]
  set index 0
  foreach chain $chains {
    set clock [expr {$index == 0 ? "fabric_clk" : "core_clk"}]

    # End no chain on a synchronizer's first stage
    set other_flops [dict create]
    foreach cell [all_registers -clock [expr {$index == 0 ? "core_clk" : "fabric_clk"}] -cells] {
      dict set other_flops [get_full_name $cell] 1
    }
    for {set turn 0} {$turn < [llength $chain] && [captures_crossing [lindex $chain end] $other_flops]} {incr turn} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    }

    # Connect scan input, enable and the chain
    set previous [port_net scan_in\[$index\]]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      [$inst findITerm SE] connect $scan_enable
      set previous [output_net $inst]
    }

    # Drive the scan output from the last flop through a port buffer
    set out_term [$block findBTerm scan_out\[$index\]]
    set tie_net [$out_term getNet]
    $out_term disconnect
    if {$tie_net ne "NULL" && $tie_net ne "" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$index]
    set port_net [odb::dbNet_create $block scan_out_port_$index]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $out_term connect $port_net

    puts "Scan: chain $index on $clock has [llength $chain] flops"
    puts $file "chain $index $clock [llength $chain] scan_in\[$index\] scan_out\[$index\]"
    foreach inst $chain {
      puts $file "  [$inst getName]"
    }
    incr index
  }
  close $file
}

# Buffer a net by location, one buffer for the loads in each bin
proc buffer_net_by_bins {net_name bin_size buffer_cell prefix} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set bin_dbu [ord::microns_to_dbu $bin_size]
  set bins [dict create]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set key [expr {$x / $bin_dbu}],[expr {$y / $bin_dbu}]
    dict lappend bins $key [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $x $y]
  }
  set index 0
  dict for {key loads} $bins {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign $load pin x y
      lappend pins $pin
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $loads]
    set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
    insert_buffer -buffer_cell $buffer_cell -net $net_name -load_pins $pins -location $location \
      -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
    incr index
  }
  puts "Buffered $net_name with $index buffers in bins of $bin_size um"
}
