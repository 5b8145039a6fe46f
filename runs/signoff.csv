name,figure,value
mcp,bench_cycles,3349
mcp,bench_cycles_per_meshlet,76.81
mcp,cell_area_um2,12864.6
mcp,core_area_um2,60511.4
mcp,die_area_um2,60511.4
mcp,excepted_endpoints,7700
mcp,exceptions,16
mcp,hold_slack_ns,0.010047
mcp,max_delays_ns,0.889
mcp,period_ns,0.889
mcp,power_mw,77.1604
mcp,setup_slack_ns,0.042594
mcp,synth_cells,69289
mcp,timed_endpoints,64146
mcp,wire_length_um,697371
