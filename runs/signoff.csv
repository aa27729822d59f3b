name,figure,value
lcor_tile,bench_retire_pct,100
lcor_tile,cell_area_um2,3257.14
lcor_tile,core_area_um2,5553.23
lcor_tile,die_area_um2,5879.82
lcor_tile,excepted_endpoints,0
lcor_tile,exceptions,2
lcor_tile,hold_slack_ns,0.012475
lcor_tile,period_ns,0.941
lcor_tile,power_mw,7.29697
lcor_tile,setup_slack_ns,0.007492
lcor_tile,synth_cells,24118
lcor_tile,timed_endpoints,11384
lcor_tile,wire_length_um,128289
