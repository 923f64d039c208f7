name,figure,value
cpb,bench_block_cycles,1056
cpb,bench_latency_cycles,26
cpb,cell_area_um2,9142.81
cpb,core_area_um2,17761.9
cpb,die_area_um2,18347.5
cpb,excepted_endpoints,292
cpb,exceptions,11
cpb,hold_slack_ns,0.010216
cpb,latency_spread_cycles,0
cpb,max_delays_ns,13.778
cpb,period_ns,0.889
cpb,power_mw,39.5808
cpb,setup_slack_ns,0.030992
cpb,synth_cells,47829
cpb,timed_endpoints,56072
cpb,wire_length_um,273910
