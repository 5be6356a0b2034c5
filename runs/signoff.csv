name,figure,value
bgo_tile,bench_apply_row_cycles,4
bgo_tile,bench_factor_cycles,982
bgo_tile,bench_gram_row_cycles,4
bgo_tile,bench_lanes,2
bgo_tile,cell_area_um2,3556.91
bgo_tile,core_area_um2,5804.59
bgo_tile,die_area_um2,6138.76
bgo_tile,excepted_endpoints,0
bgo_tile,exceptions,4
bgo_tile,hold_slack_ns,0.01735
bgo_tile,period_ns,1.25
bgo_tile,power_mw,2.44751
bgo_tile,setup_slack_ns,0.040679
bgo_tile,synth_cells,23530
bgo_tile,timed_endpoints,10144
bgo_tile,wire_length_um,121071
bgo_top,apply_lane_cycles,8
bgo_top,bench_apply_row_cycles,4
bgo_top,bench_factor_cycles,982
bgo_top,bench_gram_row_cycles,4
bgo_top,bench_lanes,2
bgo_top,cell_area_um2,5502.14
bgo_top,core_area_um2,27494.4
bgo_top,die_area_um2,82882.6
bgo_top,excepted_endpoints,488
bgo_top,exceptions,8
bgo_top,gram_lane_cycles,8
bgo_top,hold_slack_ns,0.015003
bgo_top,max_delays_ns,11.25
bgo_top,period_ns,1.25
bgo_top,power_mw,61.5381
bgo_top,setup_slack_ns,0.026472
bgo_top,synth_cells,30855
bgo_top,timed_endpoints,24780
bgo_top,wire_length_um,421351
