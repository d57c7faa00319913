# Fill and final views

source flow/setup.tcl
set ::clock_tree_built 1
load_stage 5_route
set_propagated_clock [all_clocks]

# Fill the rows, each gap with cells of its neighbours' Vt
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# Write the final database, DEF and netlist before extraction
write_db $layout_dir/6_final.odb
write_def $layout_dir/final.def
write_verilog $layout_dir/final.v
puts "Saved $layout_dir/6_final.odb, final.def and final.v"

# Time on extracted wires
extract_and_annotate $layout_dir/final.spef
report_stage 6_final
puts [format "Timing: extracted setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]
