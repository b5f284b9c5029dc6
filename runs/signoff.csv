name,figure,value
atu_port,bench_hit_latency_cycles,4
atu_port,bench_hit_throughput_pct,100
atu_port,cell_area_um2,4804.24
atu_port,core_area_um2,8359.02
atu_port,die_area_um2,8791.38
atu_port,excepted_endpoints,9996
atu_port,exceptions,13
atu_port,hold_slack_ns,0.00234
atu_port,max_delays_ns,1.994
atu_port,period_ns,1
atu_port,power_mw,3.7327
atu_port,setup_slack_ns,0.052894
atu_port,synth_cells,22723
atu_port,timed_endpoints,29578
atu_port,wire_length_um,196584
