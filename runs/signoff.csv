name,figure,value
twa_tile,cell_area_um2,6596.97
twa_tile,core_area_um2,21569.1
twa_tile,die_area_um2,22208.3
twa_tile,excepted_endpoints,0
twa_tile,exceptions,2
twa_tile,hold_slack_ns,0.01623
twa_tile,period_ns,0.741
twa_tile,power_mw,44.8943
twa_tile,setup_slack_ns,0.031317
twa_tile,synth_cells,35906
twa_tile,timed_endpoints,30568
twa_tile,wire_length_um,336407
