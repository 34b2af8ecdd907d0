name,figure,value
twa_tile,cell_area_um2,6596.97
twa_tile,core_area_um2,21569.1
twa_tile,die_area_um2,22208.3
twa_tile,excepted_endpoints,0
twa_tile,exceptions,2
twa_tile,hold_slack_ns,0.01623
twa_tile,period_ns,0.741
twa_tile,power_mw,45.3015
twa_tile,setup_slack_ns,0.031317
twa_tile,synth_cells,35906
twa_tile,timed_endpoints,30568
twa_tile,wire_length_um,336407
twa_top,bench_dots_per_lane_cycle,1
twa_top,bench_latency_forward_cycles,24
twa_top,bench_latency_transposed_cycles,24
twa_top,cell_area_um2,13907.6
twa_top,core_area_um2,279633
twa_top,die_area_um2,284434
twa_top,excepted_endpoints,296
twa_top,exceptions,18
twa_top,hold_slack_ns,0.009641
twa_top,max_delays_ns,0.741
twa_top,period_ns,0.741
twa_top,power_mw,456.107
twa_top,setup_slack_ns,0.004024
twa_top,synth_cells,51005
twa_top,timed_endpoints,73684
twa_top,wire_length_um,1.97444e+06
