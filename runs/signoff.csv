name,figure,value
parakou_jc,bench_cycles,2600
parakou_jc,bench_error_latency_cycles,7
parakou_jc,bench_sample_latency_cycles,9
parakou_jc,bench_samples_per_cycle,8
parakou_jc,bench_sum_latency_cycles,7
parakou_jc,cell_area_um2,8861.59
parakou_jc,core_area_um2,20407.3
parakou_jc,die_area_um2,21170.2
parakou_jc,excepted_endpoints,232
parakou_jc,exceptions,6
parakou_jc,hold_slack_ns,0.006693
parakou_jc,max_delays_ns,0.889
parakou_jc,period_ns,0.889
parakou_jc,power_mw,61.761
parakou_jc,setup_slack_ns,0.087684
parakou_jc,synth_cells,53326
parakou_jc,timed_endpoints,37376
parakou_jc,wire_length_um,224149
parakou_jc_1g26,bench_cycles,2600
parakou_jc_1g26,bench_error_latency_cycles,7
parakou_jc_1g26,bench_sample_latency_cycles,9
parakou_jc_1g26,bench_samples_per_cycle,8
parakou_jc_1g26,bench_sum_latency_cycles,7
parakou_jc_1g26,cell_area_um2,8655.2
parakou_jc_1g26,core_area_um2,20407.3
parakou_jc_1g26,die_area_um2,21170.2
parakou_jc_1g26,excepted_endpoints,226
parakou_jc_1g26,exceptions,6
parakou_jc_1g26,hold_slack_ns,0.006578
parakou_jc_1g26,max_delays_ns,0.793
parakou_jc_1g26,period_ns,0.793
parakou_jc_1g26,power_mw,68.299
parakou_jc_1g26,setup_slack_ns,0.005235
parakou_jc_1g26,synth_cells,52021
parakou_jc_1g26,timed_endpoints,37394
parakou_jc_1g26,wire_length_um,232720
parakou_jc_compact,bench_cycles,2600
parakou_jc_compact,bench_error_latency_cycles,7
parakou_jc_compact,bench_sample_latency_cycles,9
parakou_jc_compact,bench_samples_per_cycle,8
parakou_jc_compact,bench_sum_latency_cycles,7
parakou_jc_compact,cell_area_um2,8396.05
parakou_jc_compact,core_area_um2,17237.4
parakou_jc_compact,die_area_um2,17939.1
parakou_jc_compact,excepted_endpoints,232
parakou_jc_compact,exceptions,6
parakou_jc_compact,hold_slack_ns,0.00729
parakou_jc_compact,max_delays_ns,0.889
parakou_jc_compact,period_ns,0.889
parakou_jc_compact,power_mw,58.3545
parakou_jc_compact,setup_slack_ns,0.055103
parakou_jc_compact,synth_cells,51954
parakou_jc_compact,timed_endpoints,37594
parakou_jc_compact,wire_length_um,211534
parakou_jc_eco1,bench_cycles,2600
parakou_jc_eco1,bench_error_latency_cycles,7
parakou_jc_eco1,bench_sample_latency_cycles,9
parakou_jc_eco1,bench_samples_per_cycle,8
parakou_jc_eco1,bench_sum_latency_cycles,7
parakou_jc_eco1,cell_area_um2,8865.41
parakou_jc_eco1,core_area_um2,20407.3
parakou_jc_eco1,die_area_um2,21170.2
parakou_jc_eco1,excepted_endpoints,232
parakou_jc_eco1,exceptions,6
parakou_jc_eco1,hold_slack_ns,0.004168
parakou_jc_eco1,max_delays_ns,0.889
parakou_jc_eco1,period_ns,0.889
parakou_jc_eco1,power_mw,61.7666
parakou_jc_eco1,setup_slack_ns,0.087586
parakou_jc_eco1,synth_cells,52913
parakou_jc_eco1,timed_endpoints,37392
parakou_jc_eco1,wire_length_um,224530
parakou_jc_eco2,bench_cycles,2600
parakou_jc_eco2,bench_error_latency_cycles,7
parakou_jc_eco2,bench_sample_latency_cycles,9
parakou_jc_eco2,bench_samples_per_cycle,8
parakou_jc_eco2,bench_sum_latency_cycles,7
parakou_jc_eco2,cell_area_um2,8426.35
parakou_jc_eco2,core_area_um2,20407.3
parakou_jc_eco2,die_area_um2,21170.2
parakou_jc_eco2,excepted_endpoints,232
parakou_jc_eco2,exceptions,6
parakou_jc_eco2,hold_slack_ns,0.006622
parakou_jc_eco2,max_delays_ns,0.889
parakou_jc_eco2,period_ns,0.889
parakou_jc_eco2,power_mw,58.6164
parakou_jc_eco2,setup_slack_ns,0.048942
parakou_jc_eco2,synth_cells,52955
parakou_jc_eco2,timed_endpoints,37592
parakou_jc_eco2,wire_length_um,224621
parakou_jc_lp,bench_cycles,2600
parakou_jc_lp,bench_error_latency_cycles,7
parakou_jc_lp,bench_sample_latency_cycles,9
parakou_jc_lp,bench_samples_per_cycle,8
parakou_jc_lp,bench_sum_latency_cycles,7
parakou_jc_lp,cell_area_um2,8426.35
parakou_jc_lp,core_area_um2,20407.3
parakou_jc_lp,die_area_um2,21170.2
parakou_jc_lp,excepted_endpoints,232
parakou_jc_lp,exceptions,6
parakou_jc_lp,hold_slack_ns,0.006622
parakou_jc_lp,max_delays_ns,0.889
parakou_jc_lp,period_ns,0.889
parakou_jc_lp,power_mw,58.6159
parakou_jc_lp,setup_slack_ns,0.048942
parakou_jc_lp,synth_cells,52286
parakou_jc_lp,timed_endpoints,37588
parakou_jc_lp,wire_length_um,224469
