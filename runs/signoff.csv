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
frp_1g,bench_lookup_latency_cycles,4
frp_1g,bench_lookup_rate_pct,100
frp_1g,bench_replay_latency_cycles,6
frp_1g,bench_retire_rate_pct,100
frp_1g,cell_area_um2,7549.55
frp_1g,core_area_um2,54798.1
frp_1g,die_area_um2,54798.1
frp_1g,excepted_endpoints,196
frp_1g,exceptions,4
frp_1g,hold_slack_ns,0.004465
frp_1g,multicycles,3
frp_1g,period_ns,1
frp_1g,power_mw,113.483
frp_1g,setup_slack_ns,0.074371
frp_1g,synth_cells,49814
frp_1g,timed_endpoints,42216
frp_1g,wire_length_um,671783
frp_cg,bench_lookup_latency_cycles,4
frp_cg,bench_lookup_rate_pct,100
frp_cg,bench_replay_latency_cycles,6
frp_cg,bench_retire_rate_pct,100
frp_cg,cell_area_um2,6711.61
frp_cg,core_area_um2,54798.1
frp_cg,die_area_um2,54798.1
frp_cg,excepted_endpoints,176
frp_cg,exceptions,4
frp_cg,hold_slack_ns,0.006835
frp_cg,multicycles,3
frp_cg,period_ns,1.25
frp_cg,power_mw,82.4423
frp_cg,setup_slack_ns,0.059741
frp_cg,synth_cells,38947
frp_cg,timed_endpoints,42434
frp_cg,wire_length_um,688060
frp_eco1,bench_lookup_latency_cycles,4
frp_eco1,bench_lookup_rate_pct,100
frp_eco1,bench_replay_latency_cycles,6
frp_eco1,bench_retire_rate_pct,100
frp_eco1,cell_area_um2,7482.3
frp_eco1,core_area_um2,54798.1
frp_eco1,die_area_um2,54798.1
frp_eco1,excepted_endpoints,194
frp_eco1,exceptions,4
frp_eco1,hold_slack_ns,0.008791
frp_eco1,multicycles,3
frp_eco1,period_ns,1.25
frp_eco1,power_mw,91.1547
frp_eco1,setup_slack_ns,0.149611
frp_eco1,synth_cells,49059
frp_eco1,timed_endpoints,42216
frp_eco1,wire_length_um,634840
frp_eco2,bench_lookup_latency_cycles,4
frp_eco2,bench_lookup_rate_pct,100
frp_eco2,bench_replay_latency_cycles,6
frp_eco2,bench_retire_rate_pct,100
frp_eco2,cell_area_um2,6896.69
frp_eco2,core_area_um2,54798.1
frp_eco2,die_area_um2,54798.1
frp_eco2,excepted_endpoints,176
frp_eco2,exceptions,4
frp_eco2,hold_slack_ns,0.008709
frp_eco2,multicycles,3
frp_eco2,period_ns,1.25
frp_eco2,power_mw,82.4913
frp_eco2,setup_slack_ns,0.058593
frp_eco2,synth_cells,38960
frp_eco2,timed_endpoints,42700
frp_eco2,wire_length_um,694766
frp_m14,bench_lookup_latency_cycles,4
frp_m14,bench_lookup_rate_pct,100
frp_m14,bench_replay_latency_cycles,6
frp_m14,bench_retire_rate_pct,100
frp_m14,cell_area_um2,6628.96
frp_m14,core_area_um2,39704.5
frp_m14,die_area_um2,39704.5
frp_m14,excepted_endpoints,174
frp_m14,exceptions,4
frp_m14,hold_slack_ns,0.009461
frp_m14,multicycles,3
frp_m14,period_ns,1.25
frp_m14,power_mw,62.3655
frp_m14,setup_slack_ns,0.123038
frp_m14,synth_cells,37998
frp_m14,timed_endpoints,39436
frp_m14,wire_length_um,512072
frp_sp,bench_lookup_latency_cycles,4
frp_sp,bench_lookup_rate_pct,100
frp_sp,bench_replay_latency_cycles,6
frp_sp,bench_retire_rate_pct,100
frp_sp,cell_area_um2,6896.69
frp_sp,core_area_um2,54798.1
frp_sp,die_area_um2,54798.1
frp_sp,excepted_endpoints,176
frp_sp,exceptions,4
frp_sp,hold_slack_ns,0.009085
frp_sp,multicycles,3
frp_sp,period_ns,1.25
frp_sp,power_mw,82.49
frp_sp,setup_slack_ns,0.096462
frp_sp,synth_cells,38947
frp_sp,timed_endpoints,42700
frp_sp,wire_length_um,694408
