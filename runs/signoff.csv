name,figure,value
cpb,bench_block_cycles,1056
cpb,bench_latency_cycles,26
cpb,cell_area_um2,9268.48
cpb,core_area_um2,17761.9
cpb,die_area_um2,18347.5
cpb,excepted_endpoints,292
cpb,exceptions,11
cpb,hold_slack_ns,0.004589
cpb,latency_spread_cycles,0
cpb,max_delays_ns,13.778
cpb,period_ns,0.889
cpb,power_mw,40.0715
cpb,setup_slack_ns,0.025783
cpb,synth_cells,47829
cpb,timed_endpoints,56072
cpb,wire_length_um,271261
cpb8,bench_block_cycles,528
cpb8,bench_latency_cycles,24
cpb8,cell_area_um2,11758.1
cpb8,core_area_um2,22101.7
cpb8,die_area_um2,22754.3
cpb8,excepted_endpoints,286
cpb8,exceptions,11
cpb8,hold_slack_ns,0.011384
cpb8,latency_spread_cycles,0
cpb8,max_delays_ns,13.778
cpb8,period_ns,0.889
cpb8,power_mw,59.7189
cpb8,setup_slack_ns,0.032768
cpb8,synth_cells,64544
cpb8,timed_endpoints,64245
cpb8,wire_length_um,349968
cpb8_eco,bench_block_cycles,528
cpb8_eco,bench_latency_cycles,24
cpb8_eco,cell_area_um2,11610
cpb8_eco,core_area_um2,22101.7
cpb8_eco,die_area_um2,22754.3
cpb8_eco,excepted_endpoints,286
cpb8_eco,exceptions,11
cpb8_eco,hold_slack_ns,0.008618
cpb8_eco,latency_spread_cycles,0
cpb8_eco,max_delays_ns,13.778
cpb8_eco,period_ns,0.889
cpb8_eco,power_mw,59.2207
cpb8_eco,setup_slack_ns,0.022884
cpb8_eco,synth_cells,63367
cpb8_eco,timed_endpoints,64249
cpb8_eco,wire_length_um,350852
cpb_compact,bench_block_cycles,1056
cpb_compact,bench_latency_cycles,26
cpb_compact,cell_area_um2,9207.52
cpb_compact,core_area_um2,15009
cpb_compact,die_area_um2,15547.6
cpb_compact,excepted_endpoints,292
cpb_compact,exceptions,11
cpb_compact,hold_slack_ns,0.009891
cpb_compact,latency_spread_cycles,0
cpb_compact,max_delays_ns,13.778
cpb_compact,period_ns,0.889
cpb_compact,power_mw,39.4457
cpb_compact,setup_slack_ns,0.02297
cpb_compact,synth_cells,48070
cpb_compact,timed_endpoints,56076
cpb_compact,wire_length_um,260800
cpb_eco,bench_block_cycles,1056
cpb_eco,bench_latency_cycles,26
cpb_eco,cell_area_um2,9231.21
cpb_eco,core_area_um2,17761.9
cpb_eco,die_area_um2,18347.5
cpb_eco,excepted_endpoints,292
cpb_eco,exceptions,11
cpb_eco,hold_slack_ns,0.010259
cpb_eco,latency_spread_cycles,0
cpb_eco,max_delays_ns,13.778
cpb_eco,period_ns,0.889
cpb_eco,power_mw,39.3737
cpb_eco,setup_slack_ns,0.016845
cpb_eco,synth_cells,48070
cpb_eco,timed_endpoints,56076
cpb_eco,wire_length_um,268820
cpb_fast,bench_block_cycles,1056
cpb_fast,bench_latency_cycles,26
cpb_fast,cell_area_um2,9388.81
cpb_fast,core_area_um2,17761.9
cpb_fast,die_area_um2,18347.5
cpb_fast,excepted_endpoints,292
cpb_fast,exceptions,11
cpb_fast,hold_slack_ns,0.009871
cpb_fast,latency_spread_cycles,0
cpb_fast,max_delays_ns,13.6
cpb_fast,period_ns,0.8
cpb_fast,power_mw,44.0917
cpb_fast,setup_slack_ns,0.024519
cpb_fast,synth_cells,49423
cpb_fast,timed_endpoints,56076
cpb_fast,wire_length_um,282530
cpb_flopbuf,bench_block_cycles,1056
cpb_flopbuf,bench_latency_cycles,26
cpb_flopbuf,cell_area_um2,11200.3
cpb_flopbuf,core_area_um2,17761.9
cpb_flopbuf,die_area_um2,18347.5
cpb_flopbuf,excepted_endpoints,292
cpb_flopbuf,exceptions,11
cpb_flopbuf,hold_slack_ns,0.010952
cpb_flopbuf,latency_spread_cycles,0
cpb_flopbuf,max_delays_ns,13.778
cpb_flopbuf,period_ns,0.889
cpb_flopbuf,power_mw,21.4749
cpb_flopbuf,setup_slack_ns,0.024926
cpb_flopbuf,synth_cells,54967
cpb_flopbuf,timed_endpoints,72980
cpb_flopbuf,wire_length_um,309080
