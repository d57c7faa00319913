name,figure,value
laburnum_ser,bench_chase_cycles_deep_walk,173
laburnum_ser,bench_chase_cycles_fast_memory,5
laburnum_ser,bench_chase_cycles_later_line,4
laburnum_ser,bench_chase_cycles_null_window,4
laburnum_ser,bench_field_rate_per_lane,0.991
laburnum_ser,bench_large_root_body_bytes_per_cycle,16.179
laburnum_ser,bench_length_pass_chase_cycles,25
laburnum_ser,bench_nested_field_rate_per_lane,0.0493
laburnum_ser,bench_pointer_chase_cycles,4
laburnum_ser,bench_string_bytes_per_cycle,31.711
laburnum_ser,bench_string_bytes_per_cycle_large_root,16.718
laburnum_ser,bench_sustained_field_rate_per_lane,0.9984
laburnum_ser,bench_sustained_field_rate_per_lane_two_byte_tags,0.9984
laburnum_ser,bench_wide_field_rate_per_lane,0.6667
laburnum_ser,cell_area_um2,14355.9
laburnum_ser,core_area_um2,32519.2
laburnum_ser,die_area_um2,34506.8
laburnum_ser,excepted_endpoints,5208
laburnum_ser,exceptions,16
laburnum_ser,hold_slack_ns,0.005932
laburnum_ser,max_delays_ns,5.689
laburnum_ser,period_ns,0.689
laburnum_ser,power_mw,179.575
laburnum_ser,setup_slack_ns,0.043327
laburnum_ser,synth_cells,80828
laburnum_ser,timed_endpoints,86990
laburnum_ser,wire_length_um,815678
laburnum_ser-eco,bench_chase_cycles_deep_walk,173
laburnum_ser-eco,bench_chase_cycles_fast_memory,5
laburnum_ser-eco,bench_chase_cycles_later_line,4
laburnum_ser-eco,bench_chase_cycles_null_window,4
laburnum_ser-eco,bench_field_rate_per_lane,0.991
laburnum_ser-eco,bench_large_root_body_bytes_per_cycle,16.179
laburnum_ser-eco,bench_length_pass_chase_cycles,25
laburnum_ser-eco,bench_nested_field_rate_per_lane,0.0493
laburnum_ser-eco,bench_pointer_chase_cycles,4
laburnum_ser-eco,bench_string_bytes_per_cycle,31.711
laburnum_ser-eco,bench_string_bytes_per_cycle_large_root,16.718
laburnum_ser-eco,bench_sustained_field_rate_per_lane,0.9984
laburnum_ser-eco,bench_sustained_field_rate_per_lane_two_byte_tags,0.9984
laburnum_ser-eco,bench_wide_field_rate_per_lane,0.6667
laburnum_ser-eco,cell_area_um2,15400.1
laburnum_ser-eco,core_area_um2,32519.2
laburnum_ser-eco,die_area_um2,34506.8
laburnum_ser-eco,excepted_endpoints,5208
laburnum_ser-eco,exceptions,16
laburnum_ser-eco,hold_slack_ns,0.000944
laburnum_ser-eco,max_delays_ns,5.689
laburnum_ser-eco,period_ns,0.689
laburnum_ser-eco,power_mw,180.132
laburnum_ser-eco,setup_slack_ns,0.003316
laburnum_ser-eco,synth_cells,80828
laburnum_ser-eco,timed_endpoints,86990
laburnum_ser-eco,wire_length_um,843953
