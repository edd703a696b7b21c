name,figure,value
comp_engine,bench_aging_rmw_cycles,5
comp_engine,bench_latency_cycles,6
comp_engine,bench_throughput_mpix_s,150.004
comp_engine,cell_area_um2,587968
comp_engine,core_area_um2,4.82765e+06
comp_engine,die_area_um2,4.92112e+06
comp_engine,excepted_endpoints,16230
comp_engine,exceptions,10
comp_engine,hold_slack_ns,0.049167
comp_engine,max_delays_ns,13.333
comp_engine,period_ns,13.333
comp_engine,power_mw,138.282
comp_engine,setup_slack_ns,0.177222
comp_engine,synth_cells,65641
comp_engine,timed_endpoints,45773
comp_engine,wire_length_um,3.55869e+06
