name,figure,value
hpu_slice,bench_scan_cycles,1055
hpu_slice,cell_area_um2,416922
hpu_slice,core_area_um2,1.1152e+06
hpu_slice,die_area_um2,1.16121e+06
hpu_slice,excepted_endpoints,4430
hpu_slice,exceptions,12
hpu_slice,hold_slack_ns,0.042057
hpu_slice,max_delays_ns,10.95
hpu_slice,period_ns,7.3
hpu_slice,power_mw,35.9591
hpu_slice,setup_slack_ns,0.192106
hpu_slice,synth_cells,21347
hpu_slice,timed_endpoints,17877
hpu_slice,wire_length_um,1.12289e+06
hpu_top,cell_area_um2,331930
hpu_top,core_area_um2,6.49069e+06
hpu_top,die_area_um2,6.53989e+06
hpu_top,excepted_endpoints,4758
hpu_top,exceptions,14
hpu_top,hold_slack_ns,0.057547
hpu_top,max_delays_ns,7.3
hpu_top,period_ns,7.3
hpu_top,power_mw,168.543
hpu_top,setup_slack_ns,0.07196
hpu_top,synth_cells,10023
hpu_top,timed_endpoints,14427
hpu_top,wire_length_um,2.8515e+06
