name,figure,value
frp,bench_lookup_latency_cycles,4
frp,bench_lookup_rate_pct,100
frp,bench_replay_latency_cycles,6
frp,bench_retire_rate_pct,100
frp,cell_area_um2,7434.04
frp,core_area_um2,54798.1
frp,die_area_um2,54798.1
frp,excepted_endpoints,0
frp,exceptions,2
frp,hold_slack_ns,0.004082
frp,period_ns,1.25
frp,power_mw,91.1064
frp,setup_slack_ns,0.078408
frp,synth_cells,49573
frp,timed_endpoints,42204
frp,wire_length_um,620773
