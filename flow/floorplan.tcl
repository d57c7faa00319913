# Floorplan, macros and pins

source flow/setup.tcl
source flow/scan.tcl

# Read the netlist
read_verilog $::env(LAYOUT_NETLIST)
link_design $design
read_layout_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Sum cell area with scan flops, and macro area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![string match $::env(SCAN_EXCLUDE) [$inst getName]]} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts [format "Floorplan: cell area %.0f um2 with scan flops, macro area %.0f um2" $cell_area $macro_area]

# Size a die of the given aspect ratio whose core meets the starting utilization
# The core lies 2.16 um inside the die, a common multiple of the row height and the M4 pitch.
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set grid 2.16
set margin $grid
if {[info exists ::env(CORE_SIZE)] && $::env(CORE_SIZE) ne ""} {
  lassign $::env(CORE_SIZE) core_width core_height
  set core_width [expr {round($core_width / $grid) * $grid}]
  set core_height [expr {round($core_height / $grid) * $grid}]
  set die_width [expr {$core_width + 2 * $margin}]
  set die_height [expr {$core_height + 2 * $margin}]
  puts "Floorplan: core size given as $core_width by $core_height um"
} else {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set die_height [expr {(2 * ($aspect + 1) * $margin + sqrt(pow(2 * ($aspect + 1) * $margin, 2) - 4 * $aspect * (4 * $margin * $margin - $core_area))) / (2 * $aspect)}]
  set die_height [expr {round($die_height / $grid) * $grid}]
  set die_width [expr {$aspect * $die_height}]
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "Floorplan: core %.2f by %.2f um, die %.2f by %.2f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Macro groups along the data flow, west to east
set macro_groups {
  type_table fakeram7_256x32 *
  schema_bank fakeram_256x64 *
  stack fakeregfile_64x64 *stack*
  length_cache fakeregfile_128x64 *length_cache*
  read_data fakeregfile_64x64 *read_buffer*
  output_buffer fakeregfile_128x64 *out_stream*
}

# Find each group's macros by master and name
set row {}
set claimed {}
foreach {group master pattern} $macro_groups {
  set members {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]] && [lsearch -exact $claimed $inst] < 0} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    error "no macro found for group $group"
  }
  set named {}
  foreach inst $members {
    lappend named [list [$inst getName] $inst]
  }
  foreach pair [lsort -dictionary -index 0 $named] {
    lappend row [list $group [lindex $pair 1]]
    lappend claimed [lindex $pair 1]
  }
}
if {[llength $claimed] != [llength $macros]} {
  error "[expr {[llength $macros] - [llength $claimed]}] macros belong to no group"
}

# Size the channels, one west of each macro placed R0
set macro_width 0.0
set channels 0
set index 0
foreach entry $row {
  set master [[lindex $entry 1] getMaster]
  set macro_width [expr {$macro_width + [ord::dbu_to_microns [$master getWidth]]}]
  if {$index % 2 == 0} {
    incr channels
  }
  incr index
}
set site 0.054
set channel [expr {floor(($core_width - $macro_width) / $channels / $site) * $site}]
set west_channel [expr {$core_width - $macro_width - ($channels - 1) * $channel}]
puts [format "Floorplan: %d macros %.2f um wide, %d channels of %.2f um, west channel %.2f um" \
  [llength $row] $macro_width $channels $channel $west_channel]

# Place the row at mid-height, pins facing the channels
set x [expr {$margin + $west_channel}]
set index 0
set group_span [dict create]
foreach entry $row {
  lassign $entry group inst
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {$index % 2 == 0} {
    set orientation R0
    if {$index > 0} {
      set x [expr {$x + $channel}]
    }
    set x [expr {$margin + floor(($x - $margin) / $site) * $site}]
  } else {
    set orientation MY
  }
  set y [expr {round(($margin + ($core_height - $height) / 2.0) / $grid) * $grid}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "Floorplan: %-14s %-16s %-3s at %8.3f %7.3f  %s" $group [$master getName] $orientation $x $y [$inst getName]]
  if {![dict exists $group_span $group]} {
    dict set group_span $group [list $x [expr {$x + $width}]]
  } else {
    dict set group_span $group [list [lindex [dict get $group_span $group] 0] [expr {$x + $width}]]
  }
  set x [expr {$x + $width}]
  incr index
}

# Keep M5 off each macro's pin edge, so that the router reaches the M4 pins by wire
# A via on these pins needs M4 enclosure inward, where the macro's own rails start 24 nm away.
set m5 [[$db getTech] findLayer M5]
foreach entry $row {
  set inst [lindex $entry 1]
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set pin_edge [$box xMin]
    set west [expr {$pin_edge - [ord::microns_to_dbu 0.12]}]
    set east [expr {$pin_edge + [ord::microns_to_dbu 0.10]}]
  } else {
    set pin_edge [$box xMax]
    set west [expr {$pin_edge - [ord::microns_to_dbu 0.10]}]
    set east [expr {$pin_edge + [ord::microns_to_dbu 0.12]}]
  }
  odb::dbObstruction_create $block $m5 $west [$box yMin] $east [$box yMax]
}

# Cut rows around macros, wider on the pin sides, and insert taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Place pins evenly between two points on an edge, in the order given, on M4 or M5 tracks
set pin_file [open $layout_dir/pin_order.txt w]
puts $pin_file "# edge index port layer x_um y_um"
proc place_edge_pins {edge ports from to layer} {
  global pin_file die_width die_height
  set count [llength $ports]
  if {$count == 0} {
    error "no ports for the $edge edge"
  }
  set pitch 0.048
  set offset 0.012
  set step [expr {($to - $from) / $count}]
  set size [expr {$layer eq "M4" ? [list 0.240 0.024] : [list 0.024 0.240]}]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {round(($along - $offset) / $pitch) * $pitch + $offset}]
    switch $edge {
      north {set location [list $along $die_height]}
      south {set location [list $along 0]}
      west {set location [list 0 $along]}
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    puts $pin_file [format "%s %d %s %s %.3f %.3f" $edge $index $port $layer {*}$location]
    incr index
  }
}

# List ports by pattern, bus bits in ascending order
proc ports_of {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach port [get_ports $pattern] {
      lappend matched [get_full_name $port]
    }
    foreach name [lsort -dictionary $matched] {
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  return $names
}

# Place read-data pins over the read-data group
set pin_pitch 0.384
lassign [dict get $group_span read_data] read_west read_east
set read_ports [ports_of m_axi_rvalid m_axi_rready m_axi_rid m_axi_rresp* m_axi_rlast m_axi_rdata*]
set read_width [expr {[llength $read_ports] * $pin_pitch}]
set read_from [expr {($read_west + $read_east - $read_width) / 2.0}]
place_edge_pins north $read_ports $read_from [expr {$read_from + $read_width}] M5

# Place command and read-address pins west of them
set address_ports [ports_of cmd_valid cmd_ready cmd_data* m_axi_arvalid m_axi_arready m_axi_arid m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arcache* m_axi_arprot*]
place_edge_pins north $address_ports [expr {$margin + $west_channel}] [expr {$read_from - $pin_pitch}] M5

# Place output pins under the output buffers, ending at the east corner
set out_ports [ports_of out_valid out_ready out_last out_status* out_id* out_keep* out_data*]
set out_to [expr {$margin + $core_width - $pin_pitch}]
place_edge_pins south $out_ports [expr {$out_to - [llength $out_ports] * $pin_pitch}] $out_to M5

# Place west pins with the core clock at mid-height and scan pins by chain band
set west_ports {}
for {set chain 1} {$chain <= 7} {incr chain} {
  lappend west_ports scan_in\[$chain\] scan_out\[$chain\]
}
lappend west_ports {*}[ports_of ahb_hwdata* ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hmastlock ahb_hready]
lappend west_ports fabric_clk fabric_rst_n scan_in\[0\] scan_out\[0\] scan_en test_mode
lappend west_ports core_clk core_rst_n {*}[ports_of ahb_haddr* ahb_hrdata* ahb_hreadyout ahb_hresp]
for {set chain 8} {$chain <= 15} {incr chain} {
  lappend west_ports scan_in\[$chain\] scan_out\[$chain\]
}
set west_ports [lreverse $west_ports]
place_edge_pins west $west_ports $margin [expr {$margin + $core_height}] M4
close $pin_file

# Check that every port is placed once
set placed [exec grep -cv "^#" $layout_dir/pin_order.txt]
set ports [llength [get_ports *]]
if {$placed != $ports} {
  error "placed $placed pins for $ports ports"
}

# Swap flops for scan flops
swap_scan_flops

save_stage 1_floorplan
