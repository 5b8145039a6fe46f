name,figure,value
mcp,bench_cycles,13296
mcp,bench_cycles_per_meshlet,77.82
mcp,cell_area_um2,12437.6
mcp,core_area_um2,60511.4
mcp,die_area_um2,60511.4
mcp,excepted_endpoints,7700
mcp,exceptions,16
mcp,hold_slack_ns,0.010858
mcp,max_delays_ns,0.889
mcp,period_ns,0.889
mcp,power_mw,80.1033
mcp,setup_slack_ns,0.051449
mcp,synth_cells,71349
mcp,timed_endpoints,64384
mcp,wire_length_um,743570
mcp_1200,bench_cycles,13321
mcp_1200,bench_cycles_per_meshlet,77.82
mcp_1200,cell_area_um2,12482.1
mcp_1200,core_area_um2,60511.4
mcp_1200,die_area_um2,60511.4
mcp_1200,excepted_endpoints,7700
mcp_1200,exceptions,16
mcp_1200,hold_slack_ns,0.01141
mcp_1200,max_delays_ns,0.833
mcp_1200,period_ns,0.833
mcp_1200,power_mw,85.7408
mcp_1200,setup_slack_ns,0.007557
mcp_1200,synth_cells,71627
mcp_1200,timed_endpoints,64384
mcp_1200,wire_length_um,743580
mcp_1200_m1,bench_cycles,3374
mcp_1200_m1,bench_cycles_per_meshlet,76.81
mcp_1200_m1,bench_id_register,1.29624e+09
mcp_1200_m1,cell_area_um2,12381
mcp_1200_m1,core_area_um2,60511.4
mcp_1200_m1,die_area_um2,60511.4
mcp_1200_m1,excepted_endpoints,7700
mcp_1200_m1,exceptions,16
mcp_1200_m1,hold_slack_ns,0.011026
mcp_1200_m1,max_delays_ns,0.833
mcp_1200_m1,period_ns,0.833
mcp_1200_m1,power_mw,82.8531
mcp_1200_m1,setup_slack_ns,0.0314
mcp_1200_m1,synth_cells,69267
mcp_1200_m1,timed_endpoints,64344
mcp_1200_m1,wire_length_um,736420
mcp_1lane,bench_cycles,23204
mcp_1lane,bench_cycles_per_meshlet,140
mcp_1lane,cell_area_um2,11068.9
mcp_1lane,core_area_um2,45814.7
mcp_1lane,die_area_um2,45814.7
mcp_1lane,excepted_endpoints,7700
mcp_1lane,exceptions,16
mcp_1lane,hold_slack_ns,0.01019
mcp_1lane,max_delays_ns,0.889
mcp_1lane,period_ns,0.889
mcp_1lane,power_mw,51.6283
mcp_1lane,setup_slack_ns,0.04331
mcp_1lane,synth_cells,64043
mcp_1lane,timed_endpoints,57086
mcp_1lane,wire_length_um,604263
mcp_1lane_m1,bench_cycles,5332
mcp_1lane_m1,bench_cycles_per_meshlet,138.22
mcp_1lane_m1,bench_id_register,1.29624e+09
mcp_1lane_m1,cell_area_um2,10928
mcp_1lane_m1,core_area_um2,45814.7
mcp_1lane_m1,die_area_um2,45814.7
mcp_1lane_m1,excepted_endpoints,7700
mcp_1lane_m1,exceptions,16
mcp_1lane_m1,hold_slack_ns,0.011419
mcp_1lane_m1,max_delays_ns,0.889
mcp_1lane_m1,period_ns,0.889
mcp_1lane_m1,power_mw,50.9815
mcp_1lane_m1,setup_slack_ns,0.03302
mcp_1lane_m1,synth_cells,62273
mcp_1lane_m1,timed_endpoints,57046
mcp_1lane_m1,wire_length_um,581221
mcp_m1,bench_cycles,3349
mcp_m1,bench_cycles_per_meshlet,76.81
mcp_m1,bench_id_register,1.29624e+09
mcp_m1,cell_area_um2,12367.8
mcp_m1,core_area_um2,60511.4
mcp_m1,die_area_um2,60511.4
mcp_m1,excepted_endpoints,7700
mcp_m1,exceptions,16
mcp_m1,hold_slack_ns,0.010402
mcp_m1,max_delays_ns,0.889
mcp_m1,period_ns,0.889
mcp_m1,power_mw,78.4014
mcp_m1,setup_slack_ns,0.043523
mcp_m1,synth_cells,69218
mcp_m1,timed_endpoints,64344
mcp_m1,wire_length_um,733062
