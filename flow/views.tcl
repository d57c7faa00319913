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
  write_abstract_lef $views_dir/$design.lef
  puts "Saved $views_dir/$design.lef"
  exit
}

# Write this corner's timing view
# The constraints carry no driving cell, because the model would add its delay at the clock port to every arc.
read_sdc $::env(VIEWS_MODEL_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${design}_$pvt -cell_name $design $views_dir/${design}_$pvt.lib
puts "Saved $views_dir/${design}_$pvt.lib"
