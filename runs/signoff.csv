name,figure,value
link_group,bench_close_latency_cycles,21
link_group,bench_full_load_cycles,2446
link_group,bench_full_load_from_ns,3546
link_group,bench_full_load_to_ns,23931
link_group,bench_out_words_per_cycle,4
link_group,bench_peak_in_words_per_cycle,16
link_group,cell_area_um2,582148
link_group,core_area_um2,1.70355e+06
link_group,die_area_um2,1.73155e+06
link_group,excepted_endpoints,0
link_group,exceptions,12
link_group,hold_slack_ns,0.05336
link_group,period_ns,8.333
link_group,power_mw,25.0851
link_group,setup_slack_ns,0.452778
link_group,synth_cells,18870
link_group,timed_endpoints,49908
link_group,wire_length_um,2.16292e+06
tsb_top,bench_close_latency_cycles,21
tsb_top,bench_full_load_cycles,2446
tsb_top,bench_full_load_from_ns,3546
tsb_top,bench_full_load_to_ns,23931
tsb_top,bench_out_words_per_cycle,4
tsb_top,bench_peak_in_words_per_cycle,16
tsb_top,cell_area_um2,486874
tsb_top,core_area_um2,1.10104e+07
tsb_top,die_area_um2,1.1427e+07
tsb_top,excepted_endpoints,1348
tsb_top,exceptions,18
tsb_top,hold_slack_ns,0.073402
tsb_top,max_delays_ns,8.333
tsb_top,period_ns,8.333
tsb_top,power_mw,124.246
tsb_top,setup_slack_ns,0.570567
tsb_top,synth_cells,12961
tsb_top,timed_endpoints,44746
tsb_top,wire_length_um,1.84764e+06
