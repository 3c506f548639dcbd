name,figure,value
ftl_channel,bench_codewords_checked,10
ftl_channel,bench_cycles,12692
ftl_channel,bench_hit_to_bus_busy_max_ns,31.635
ftl_channel,bench_hit_to_bus_quiet_max_ns,31.785
ftl_channel,bench_hit_to_bus_quiet_min_cycles,33.03
ftl_channel,bench_hit_to_bus_quiet_min_ns,30.025
ftl_channel,bench_idle_end_ns,11272.4
ftl_channel,bench_idle_start_ns,9272.4
ftl_channel,bench_load_end_ns,2845.1
ftl_channel,bench_load_start_ns,2030.7
ftl_channel,bench_lookups_per_kcycle,1000
ftl_channel,bench_park_longest_stall_cycles,324
ftl_channel,bench_parked_hits_longest_stall_cycles,676
ftl_channel,bench_rx_beats_per_kcycle,1000
ftl_channel,bench_scan_axi_reads_per_32_lpns,16
ftl_channel,bench_stalled_codeword_words,512
ftl_channel,bench_suspends_channel2,25
ftl_channel,cell_area_um2,10395.6
ftl_channel,core_area_um2,15517.6
ftl_channel,die_area_um2,16696.3
ftl_channel,excepted_endpoints,1608
ftl_channel,exceptions,14
ftl_channel,hold_slack_ns,0.010756
ftl_channel,max_delays_ns,1.3
ftl_channel,multicycles,-1
ftl_channel,period_ns,0.909
ftl_channel,power_mw,5.00591
ftl_channel,setup_slack_ns,0.034717
ftl_channel,synth_cells,44239
ftl_channel,timed_endpoints,78475
ftl_channel,wire_length_um,399438
ftl_channel_eco1,bench_codewords_checked,20
ftl_channel_eco1,bench_cycles,15275
ftl_channel_eco1,bench_hit_to_bus_busy_max_ns,32.76
ftl_channel_eco1,bench_hit_to_bus_quiet_max_ns,31.855
ftl_channel_eco1,bench_hit_to_bus_quiet_min_cycles,33.36
ftl_channel_eco1,bench_hit_to_bus_quiet_min_ns,30.325
ftl_channel_eco1,bench_idle_end_ns,11332.5
ftl_channel_eco1,bench_idle_start_ns,9332.5
ftl_channel_eco1,bench_load_end_ns,2896.1
ftl_channel_eco1,bench_load_start_ns,2081.6
ftl_channel_eco1,bench_lookups_per_kcycle,1000
ftl_channel_eco1,bench_lookups_under_updates_per_kcycle,741.3
ftl_channel_eco1,bench_park_longest_stall_cycles,193
ftl_channel_eco1,bench_parked_hits_longest_stall_cycles,674
ftl_channel_eco1,bench_rx_beats_per_kcycle,1000
ftl_channel_eco1,bench_scan_axi_reads_per_32_lpns,16
ftl_channel_eco1,bench_stalled_codeword_words,512
ftl_channel_eco1,bench_suspends_channel2,25
ftl_channel_eco1,bench_updates_under_lookups_per_kcycle,232.6
ftl_channel_eco1,cell_area_um2,10486.1
ftl_channel_eco1,core_area_um2,15517.6
ftl_channel_eco1,die_area_um2,16696.3
ftl_channel_eco1,excepted_endpoints,1608
ftl_channel_eco1,exceptions,14
ftl_channel_eco1,hold_slack_ns,0.010756
ftl_channel_eco1,max_delays_ns,1.3
ftl_channel_eco1,multicycles,-1
ftl_channel_eco1,period_ns,0.909
ftl_channel_eco1,power_mw,5.31684
ftl_channel_eco1,setup_slack_ns,0.034717
ftl_channel_eco1,synth_cells,44834
ftl_channel_eco1,timed_endpoints,79179
ftl_channel_eco1,wire_length_um,414603
ftl_quad,bench_codewords_checked,10
ftl_quad,bench_cycles,12692
ftl_quad,bench_hit_to_bus_busy_max_ns,31.635
ftl_quad,bench_hit_to_bus_quiet_max_ns,31.785
ftl_quad,bench_hit_to_bus_quiet_min_cycles,33.03
ftl_quad,bench_hit_to_bus_quiet_min_ns,30.025
ftl_quad,bench_idle_end_ns,11272.4
ftl_quad,bench_idle_start_ns,9272.4
ftl_quad,bench_load_end_ns,2845.1
ftl_quad,bench_load_start_ns,2030.7
ftl_quad,bench_lookups_per_kcycle,1000
ftl_quad,bench_park_longest_stall_cycles,324
ftl_quad,bench_parked_hits_longest_stall_cycles,676
ftl_quad,bench_rx_beats_per_kcycle,1000
ftl_quad,bench_scan_axi_reads_per_32_lpns,16
ftl_quad,bench_stalled_codeword_words,512
ftl_quad,bench_suspends_channel2,25
ftl_quad,cell_area_um2,10999.5
ftl_quad,core_area_um2,99885.7
ftl_quad,die_area_um2,104677
ftl_quad,excepted_endpoints,1000
ftl_quad,exceptions,14
ftl_quad,hold_slack_ns,0.004054
ftl_quad,max_delays_ns,1.7
ftl_quad,multicycles,-1
ftl_quad,period_ns,0.909
ftl_quad,power_mw,108.795
ftl_quad,setup_slack_ns,0.004103
ftl_quad,synth_cells,59621
ftl_quad,timed_endpoints,61796
ftl_quad,wire_length_um,1.01918e+06
ftl_quad_eco1,bench_codewords_checked,20
ftl_quad_eco1,bench_cycles,15275
ftl_quad_eco1,bench_hit_to_bus_busy_max_ns,32.76
ftl_quad_eco1,bench_hit_to_bus_quiet_max_ns,31.855
ftl_quad_eco1,bench_hit_to_bus_quiet_min_cycles,33.36
ftl_quad_eco1,bench_hit_to_bus_quiet_min_ns,30.325
ftl_quad_eco1,bench_idle_end_ns,11332.5
ftl_quad_eco1,bench_idle_start_ns,9332.5
ftl_quad_eco1,bench_load_end_ns,2896.1
ftl_quad_eco1,bench_load_start_ns,2081.6
ftl_quad_eco1,bench_lookups_per_kcycle,1000
ftl_quad_eco1,bench_lookups_under_updates_per_kcycle,741.3
ftl_quad_eco1,bench_park_longest_stall_cycles,193
ftl_quad_eco1,bench_parked_hits_longest_stall_cycles,674
ftl_quad_eco1,bench_rx_beats_per_kcycle,1000
ftl_quad_eco1,bench_scan_axi_reads_per_32_lpns,16
ftl_quad_eco1,bench_stalled_codeword_words,512
ftl_quad_eco1,bench_suspends_channel2,25
ftl_quad_eco1,bench_updates_under_lookups_per_kcycle,232.6
ftl_quad_eco1,cell_area_um2,11239.5
ftl_quad_eco1,core_area_um2,99885.7
ftl_quad_eco1,die_area_um2,104677
ftl_quad_eco1,excepted_endpoints,994
ftl_quad_eco1,exceptions,14
ftl_quad_eco1,hold_slack_ns,0.001251
ftl_quad_eco1,max_delays_ns,1.7
ftl_quad_eco1,multicycles,-1
ftl_quad_eco1,period_ns,0.909
ftl_quad_eco1,power_mw,110.319
ftl_quad_eco1,setup_slack_ns,0.0041
ftl_quad_eco1,synth_cells,59454
ftl_quad_eco1,timed_endpoints,61967
ftl_quad_eco1,wire_length_um,1.02792e+06
