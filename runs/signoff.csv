name,figure,value
comp_engine,bench_aging_rmw_cycles,5
comp_engine,bench_latency_cycles,6
comp_engine,bench_throughput_mpix_s,150.004
comp_engine,cell_area_um2,582429
comp_engine,core_area_um2,4.82765e+06
comp_engine,die_area_um2,4.92112e+06
comp_engine,excepted_endpoints,16352
comp_engine,exceptions,10
comp_engine,hold_slack_ns,0.03007
comp_engine,max_delays_ns,13.333
comp_engine,period_ns,13.333
comp_engine,power_mw,137.915
comp_engine,setup_slack_ns,0.044346
comp_engine,synth_cells,65346
comp_engine,timed_endpoints,45865
comp_engine,wire_length_um,3.61924e+06
