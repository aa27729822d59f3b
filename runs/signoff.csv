name,figure,value
lcor_tile,bench_retire_pct,100
lcor_tile,cell_area_um2,3241.63
lcor_tile,core_area_um2,5553.23
lcor_tile,die_area_um2,5879.82
lcor_tile,excepted_endpoints,0
lcor_tile,exceptions,2
lcor_tile,hold_slack_ns,0.010825
lcor_tile,period_ns,0.941
lcor_tile,power_mw,7.44252
lcor_tile,setup_slack_ns,0.001597
lcor_tile,synth_cells,23949
lcor_tile,timed_endpoints,11384
lcor_tile,wire_length_um,128150
lcor_top,bench_burst_accept_pct,100
lcor_top,bench_burst_retire_pct,100
lcor_top,bench_cycles,5191
lcor_top,bench_drain_cycles,640
lcor_top,bench_ready_low_cycles,634
lcor_top,bench_single_zone_accept_pct,50
lcor_top,cell_area_um2,5427.52
lcor_top,core_area_um2,134958
lcor_top,die_area_um2,138159
lcor_top,excepted_endpoints,4
lcor_top,exceptions,4
lcor_top,hold_slack_ns,0.0022
lcor_top,max_delays_ns,0.941
lcor_top,period_ns,0.941
lcor_top,power_mw,181.195
lcor_top,setup_slack_ns,0.015126
lcor_top,synth_cells,23694
lcor_top,timed_endpoints,22454
lcor_top,wire_length_um,792075
