name,figure,value
cpb,bench_block_cycles,528
cpb,bench_latency_cycles,24
cpb,cell_area_um2,11772.9
cpb,core_area_um2,21919
cpb,die_area_um2,22568.9
cpb,excepted_endpoints,286
cpb,exceptions,11
cpb,hold_slack_ns,0.009754
cpb,latency_spread_cycles,0
cpb,max_delays_ns,13.778
cpb,period_ns,0.889
cpb,power_mw,61.3605
cpb,setup_slack_ns,0.017902
cpb,synth_cells,63069
cpb,timed_endpoints,64033
cpb,wire_length_um,357865
