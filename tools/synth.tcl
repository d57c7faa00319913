# Laburnum-SER synthesis

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count 4

# Read LVT cells first, then SLVT, at the slow corner
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# Read the RVT sequential cells for the clock gate alone
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# Read the macros last
foreach macro {fakeram_256x64 fakeram7_256x32 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$macro.lib
}

# Bar RVT, flops and latches without a scan twin, and the cells that scan and the RTL place
# RVT is read for the RTL's clock gate alone. DFFHQx4, DFFLQx4 and the latches have no scan twin in the kit.
# The reset synchronizers keep DFFASRHQNx1, since they are not scanned and need the asynchronous clear.
set_dont_use {*_ASAP7_75t_R DFFHQx4_* DFFLQx4_* DHL* DLL* SDF* ICGx*}

# Map flops to LVT, and leave SLVT flops to the router's repair
# With SLVT flops allowed here, the same RTL placed 9.6 ps and routed 6.4 ps worse (run slvt_flops_trial).
# The layout's setup repair may still swap a flop to SLVT where its path gains.
set_dont_use {DFF*_ASAP7_75t_SL}
unset_dont_use ICGx1_ASAP7_75t_R

# Keep every register of the RTL, stored true
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
read_rtl -top laburnum_ser $rtl_files

# Keep the units apart only for a count of area by unit
if {[info exists ::env(SYNTH_KEEP_UNITS)]} {
  set_keep_hierarchy $::env(SYNTH_KEEP_UNITS)
}

# Read the constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the clock gates that the RTL places
set_dont_touch [get_cells -hierarchical *.u_icg]

# Keep each reset synchronizer's test-mode bypass term and output as nets of their own
# Merged into the logic that it resets, the bypass left no cell at which test_mode = 0 blocks the raw reset pin,
# and the crossing check then traced core_rst_n into 1,480 clock gate enables and flops (release run of 1ff3e70).
set_dont_touch [get_nets -hierarchical *.reset_bypass]
set_dont_touch [get_nets {core_rst fabric_rst core_rst_fabric fabric_rst_core}]

# Synthesize with stages for the equivalence check
file mkdir $out_dir
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/laburnum_ser.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_cell_usage -flat > $out_dir/cells_flat.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_wns > $out_dir/wns.txt
report_tns > $out_dir/tns.txt
