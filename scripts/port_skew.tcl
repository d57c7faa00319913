# Port register clock arrival

proc say {text} {
  puts "port_skew: $text"
  flush stdout
}

proc fail {text} {
  say "FAIL $text"
  exit 1
}

proc need_file {path what} {
  if {$path eq "" || ![file isfile $path]} {
    fail "missing $what: '$path'"
  }
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

# Late rise arrival at a pin, in ps
proc arrival_ps {pin} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq "NULL" || $vertex eq ""} {
    return ""
  }
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

set platform [file join [setting FLOW_HOME] platforms asap7]
set corner [setting PORT_SKEW_CORNER]
set def_file [setting PORT_SKEW_DEF]
set sdc_file [setting PORT_SKEW_SDC]
set parasitics [setting PORT_SKEW_PARASITICS]
if {$corner ni {SS TT FF}} {
  fail "PORT_SKEW_CORNER is $corner, not SS, TT or FF"
}
need_file $def_file "routed DEF"
need_file $sdc_file "SDC"
if {$parasitics ne "extract"} {
  need_file $parasitics "SPEF"
}

# Read the views
say "reading the LEF views"
read_lef [file join $platform lef asap7_tech_1x_201209.lef]
foreach flavor {L R SL} {
  read_lef [file join $platform lef asap7sc7p5t_28_${flavor}_1x_220121a.lef]
}
set macros {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64}
foreach macro $macros {
  read_lef [file join $platform lef $macro.lef]
}

say "reading the $corner Liberty"
set lib_dir [file join $platform lib NLDM]
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach flavor {LVT RVT SLVT} {
    set found [lsort [glob -nocomplain [file join $lib_dir asap7sc7p5t_${group}_${flavor}_${corner}_nldm_2*.lib*]]]
    if {[llength $found] == 0} {
      fail "no $group $flavor Liberty for $corner"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro $macros {
  set path [file join $lib_dir $macro.lib]
  need_file $path "macro Liberty"
  read_liberty $path
}

say "reading $def_file"
read_def $def_file
say "reading $sdc_file"
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# Parasitics from a SPEF, or extracted from the routed wires
if {$parasitics eq "extract"} {
  set rules [file join $platform rcx_patterns.rules]
  need_file $rules "extraction rules"
  say "extracting parasitics with $rules"
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  # The timer sees extracted parasitics only through a SPEF
  set work [setting PORT_SKEW_WORK]
  file mkdir $work
  set extracted [file join $work port_skew_$corner.spef]
  write_spef $extracted
  read_spef $extracted
} else {
  say "reading $parasitics"
  read_spef $parasitics
}

# Every driven net must carry parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers\.(.*)$} \
        $annotation -> unannotated_count unannotated partial_count partial]} {
  fail "no annotation summary from report_parasitic_annotation"
}
set missing {}
set dangling 0
foreach name [concat $unannotated $partial] {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [$pin net]
    if {$net eq "NULL" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      incr dangling
      continue
    }
  }
  lappend missing $name
}
if {[llength $missing] > 0} {
  fail "[llength $missing] drivers without parasitics, first [lrange $missing 0 4]"
}
say "every driver with a load annotated, $dangling drivers without one"

# Update timing before reading arrivals
report_wns > /dev/null

# Group register clock pins by clock
set clocks {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [all_registers -clock $name -edge_triggered -clock_pins]
  if {[llength $pins] == 0} {
    continue
  }
  lappend clocks $name
  set arrivals($name) {}
  foreach pin $pins {
    set value [arrival_ps $pin]
    if {$value eq ""} {
      fail "no arrival at [get_full_name $pin] on $name"
    }
    set instance [get_name [$pin instance]]
    set clock_of($instance) $name
    set clock_pin($instance) [get_full_name $pin]
    set arrival_at($instance) $value
    lappend arrivals($name) $value
  }
}
if {[llength $clocks] == 0} {
  fail "no register clocked by any clock of the SDC"
}

# Find registers on port paths
# Resets and scan ports carry no budget in the functional mode, so their registers are not port registers.
set exempt_ports {core_rst_n fabric_rst_n scan_en test_mode scan_in* scan_out*}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
set outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set exempt 0
  foreach pattern $exempt_ports {
    if {[string match $pattern $name]} {
      set exempt 1
    }
  }
  if {$exempt} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
set port_count [expr {[llength $inputs] + [llength $outputs]}]
set port_registers {}
if {[llength $inputs] > 0} {
  foreach end [find_timing_paths -from $inputs -unconstrained -group_path_count 1000000 -endpoint_path_count 1] {
    set path [$end path]
    set pin [$path pin]
    if {[sta::Pin_is_top_level_port $pin]} {
      continue
    }
    set instance [get_name [$pin instance]]
    if {[info exists clock_of($instance)]} {
      set port_of($instance) [get_full_name [lindex [$path pins] end]]
      lappend port_registers $instance
    }
  }
}
if {[llength $outputs] > 0} {
  foreach end [find_timing_paths -to $outputs -unconstrained -group_path_count 1000000 -endpoint_path_count 1] {
    set path [$end path]
    foreach pin [$path pins] {
      if {[sta::Pin_is_top_level_port $pin]} {
        continue
      }
      set instance [get_name [$pin instance]]
      if {[info exists clock_pin($instance)] && [get_full_name $pin] eq $clock_pin($instance)} {
        set port_of($instance) [get_full_name [$path pin]]
        lappend port_registers $instance
        break
      }
    }
  }
}
set port_registers [lsort -unique $port_registers]
say "$port_count ports, [llength $port_registers] port registers"
if {[llength $port_registers] == 0} {
  fail "no register on a port path"
}

# Report insertion, skew and port offsets
set window_ps 30.0
set failures 0
foreach name $clocks {
  set values $arrivals($name)
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set mean [expr {$total / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean_of($name) $mean
  say [format "%s %s: %d registers, insertion mean %.1f ps, min %.1f, max %.1f, skew %.1f ps" \
    $corner $name [llength $values] $mean $low $high [expr {$high - $low}]]
}
set worst 0.0
set offsets {}
foreach instance $port_registers {
  set name $clock_of($instance)
  set offset [expr {$arrival_at($instance) - $mean_of($name)}]
  lappend offsets [list $offset $instance]
  if {abs($offset) > abs($worst)} {
    set worst $offset
  }
  if {abs($offset) > $window_ps} {
    incr failures
  }
}
set ranked [lsort -real -decreasing -index 0 [lmap entry $offsets {list [expr {abs([lindex $entry 0])}] [lindex $entry 1]}]]
foreach entry [lrange $ranked 0 9] {
  set instance [lindex $entry 1]
  set offset [expr {$arrival_at($instance) - $mean_of($clock_of($instance))}]
  say [format "  %s %-40s %-12s %8.1f ps from the mean (%s)" \
    [expr {abs($offset) > $window_ps ? "FAIL" : "ok  "}] $clock_pin($instance) $clock_of($instance) $offset $port_of($instance)]
}
say [format "%s worst port register offset %.1f ps, window %.0f ps" $corner $worst $window_ps]
if {$failures > 0} {
  fail "$failures port registers lie more than $window_ps ps from the mean at $corner"
}
say "PASS $corner"
exit 0
