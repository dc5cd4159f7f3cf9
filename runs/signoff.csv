name,figure,value
hpu_slice,bench_scan_cycles,1056
hpu_slice,cell_area_um2,411646
hpu_slice,core_area_um2,1.1152e+06
hpu_slice,die_area_um2,1.16121e+06
hpu_slice,excepted_endpoints,4274
hpu_slice,exceptions,12
hpu_slice,hold_slack_ns,0.032932
hpu_slice,max_delays_ns,10.95
hpu_slice,period_ns,7.3
hpu_slice,power_mw,35.9591
hpu_slice,setup_slack_ns,0.004388
hpu_slice,synth_cells,21329
hpu_slice,timed_endpoints,17648
hpu_slice,wire_length_um,1.11749e+06
