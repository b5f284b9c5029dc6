name,figure,value
atu_port,bench_hit_latency_cycles,4
atu_port,bench_hit_throughput_pct,100
atu_port,cell_area_um2,4773.11
atu_port,core_area_um2,8020.44
atu_port,die_area_um2,8450
atu_port,excepted_endpoints,9998
atu_port,exceptions,13
atu_port,hold_slack_ns,0.004537
atu_port,max_delays_ns,1.994
atu_port,period_ns,1
atu_port,power_mw,3.71052
atu_port,setup_slack_ns,0.036751
atu_port,synth_cells,22438
atu_port,timed_endpoints,29578
atu_port,wire_length_um,191339
