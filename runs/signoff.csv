name,figure,value
laburnum_ser,bench_chase_cycles_deep_walk,173
laburnum_ser,bench_chase_cycles_fast_memory,5
laburnum_ser,bench_chase_cycles_later_line,4
laburnum_ser,bench_chase_cycles_null_window,4
laburnum_ser,bench_field_rate_per_lane,0.9903
laburnum_ser,bench_large_root_body_bytes_per_cycle,16.179
laburnum_ser,bench_length_pass_chase_cycles,25
laburnum_ser,bench_nested_field_rate_per_lane,0.0493
laburnum_ser,bench_pointer_chase_cycles,4
laburnum_ser,bench_string_bytes_per_cycle,31.711
laburnum_ser,bench_string_bytes_per_cycle_large_root,16.718
laburnum_ser,bench_sustained_field_rate_per_lane,0.9984
laburnum_ser,bench_wide_field_rate_per_lane,0.6667
laburnum_ser,cell_area_um2,14416.7
laburnum_ser,core_area_um2,32519.2
laburnum_ser,die_area_um2,34506.8
laburnum_ser,excepted_endpoints,5204
laburnum_ser,exceptions,16
laburnum_ser,hold_slack_ns,0.005944
laburnum_ser,max_delays_ns,5.689
laburnum_ser,period_ns,0.689
laburnum_ser,power_mw,180.186
laburnum_ser,setup_slack_ns,0.012834
laburnum_ser,synth_cells,80526
laburnum_ser,timed_endpoints,86820
laburnum_ser,wire_length_um,806986
laburnum_ser-eco,bench_chase_cycles_deep_walk,173
laburnum_ser-eco,bench_chase_cycles_fast_memory,5
laburnum_ser-eco,bench_chase_cycles_later_line,4
laburnum_ser-eco,bench_chase_cycles_null_window,4
laburnum_ser-eco,bench_field_rate_per_lane,0.9903
laburnum_ser-eco,bench_large_root_body_bytes_per_cycle,16.179
laburnum_ser-eco,bench_length_pass_chase_cycles,25
laburnum_ser-eco,bench_nested_field_rate_per_lane,0.0493
laburnum_ser-eco,bench_pointer_chase_cycles,4
laburnum_ser-eco,bench_string_bytes_per_cycle,31.711
laburnum_ser-eco,bench_string_bytes_per_cycle_large_root,16.718
laburnum_ser-eco,bench_sustained_field_rate_per_lane,0.9984
laburnum_ser-eco,bench_wide_field_rate_per_lane,0.6667
laburnum_ser-eco,cell_area_um2,15437.3
laburnum_ser-eco,core_area_um2,32519.2
laburnum_ser-eco,die_area_um2,34506.8
laburnum_ser-eco,excepted_endpoints,5204
laburnum_ser-eco,exceptions,16
laburnum_ser-eco,hold_slack_ns,-0.002172
laburnum_ser-eco,max_delays_ns,5.689
laburnum_ser-eco,period_ns,0.689
laburnum_ser-eco,power_mw,180.695
laburnum_ser-eco,setup_slack_ns,0.008827
laburnum_ser-eco,synth_cells,80526
laburnum_ser-eco,timed_endpoints,86820
laburnum_ser-eco,wire_length_um,840059
