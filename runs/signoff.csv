name,figure,value
laburnum_ser,bench_chase_cycles_deep_walk,182
laburnum_ser,bench_chase_cycles_fast_memory,12
laburnum_ser,bench_chase_cycles_null_window,12
laburnum_ser,bench_field_rate_per_lane,1.0133
laburnum_ser,bench_length_pass_chase_cycles,33
laburnum_ser,bench_nested_field_rate_per_lane,0.0497
laburnum_ser,bench_pointer_chase_cycles,3
laburnum_ser,bench_string_bytes_per_cycle,31.711
laburnum_ser,bench_string_bytes_per_cycle_large_root,9.574
laburnum_ser,bench_sustained_field_rate_per_lane,0.6582
laburnum_ser,bench_wide_field_rate_per_lane,0.6667
laburnum_ser,cell_area_um2,14376.2
laburnum_ser,core_area_um2,32519.2
laburnum_ser,die_area_um2,34506.8
laburnum_ser,excepted_endpoints,4488
laburnum_ser,exceptions,16
laburnum_ser,hold_slack_ns,0.005549
laburnum_ser,max_delays_ns,5.689
laburnum_ser,period_ns,0.689
laburnum_ser,power_mw,182.371
laburnum_ser,setup_slack_ns,0.016967
laburnum_ser,synth_cells,70425
laburnum_ser,timed_endpoints,80111
laburnum_ser,wire_length_um,729919
