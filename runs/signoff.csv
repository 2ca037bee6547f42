name,figure,value
tunduru_l1d,bench_cycles,3855
tunduru_l1d,bench_hit_return_gbps,67.9
tunduru_l1d,bench_window_end_ns,3481.6
tunduru_l1d,bench_window_start_ns,652.8
tunduru_l1d,cell_area_um2,8642.6
tunduru_l1d,core_area_um2,38323.2
tunduru_l1d,die_area_um2,40422.8
tunduru_l1d,excepted_endpoints,6076
tunduru_l1d,exceptions,14
tunduru_l1d,hold_slack_ns,0.005877
tunduru_l1d,max_delays_ns,10.943
tunduru_l1d,period_ns,0.943
tunduru_l1d,power_mw,123.268
tunduru_l1d,setup_slack_ns,0.005331
tunduru_l1d,synth_cells,42603
tunduru_l1d,timed_endpoints,85974
tunduru_l1d,wire_length_um,630182
