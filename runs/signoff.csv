name,figure,value
hpu_slice,bench_scan_cycles,1055
hpu_slice,cell_area_um2,417856
hpu_slice,core_area_um2,1.1152e+06
hpu_slice,die_area_um2,1.16121e+06
hpu_slice,excepted_endpoints,4428
hpu_slice,exceptions,12
hpu_slice,hold_slack_ns,0.031463
hpu_slice,max_delays_ns,10.95
hpu_slice,period_ns,7.3
hpu_slice,power_mw,36.2615
hpu_slice,setup_slack_ns,0.176925
hpu_slice,synth_cells,21262
hpu_slice,timed_endpoints,17868
hpu_slice,wire_length_um,1.11348e+06
hpu_top,cell_area_um2,325157
hpu_top,core_area_um2,6.49069e+06
hpu_top,die_area_um2,6.53989e+06
hpu_top,excepted_endpoints,4758
hpu_top,exceptions,14
hpu_top,hold_slack_ns,0.03437
hpu_top,max_delays_ns,7.3
hpu_top,period_ns,7.3
hpu_top,power_mw,169.761
hpu_top,setup_slack_ns,0.122986
hpu_top,synth_cells,10023
hpu_top,timed_endpoints,14427
hpu_top,wire_length_um,2.84118e+06
