name,figure,value
frp,bench_lookup_latency_cycles,4
frp,bench_lookup_rate_pct,100
frp,bench_replay_latency_cycles,6
frp,bench_retire_rate_pct,100
frp,cell_area_um2,7480.34
frp,core_area_um2,54798.1
frp,die_area_um2,54798.1
frp,excepted_endpoints,190
frp,exceptions,4
frp,hold_slack_ns,0.008615
frp,multicycles,3
frp,period_ns,1.25
frp,power_mw,91.152
frp,setup_slack_ns,0.149426
frp,synth_cells,49589
frp,timed_endpoints,42208
frp,wire_length_um,633916
