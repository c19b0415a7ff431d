name,figure,value
parakou_jc,bench_cycles,2600
parakou_jc,bench_error_latency_cycles,7
parakou_jc,bench_sample_latency_cycles,9
parakou_jc,bench_samples_per_cycle,8
parakou_jc,bench_sum_latency_cycles,7
parakou_jc,cell_area_um2,8425.46
parakou_jc,core_area_um2,19844.4
parakou_jc,die_area_um2,20596.7
parakou_jc,excepted_endpoints,236
parakou_jc,exceptions,6
parakou_jc,hold_slack_ns,0.005161
parakou_jc,max_delays_ns,0.889
parakou_jc,period_ns,0.889
parakou_jc,power_mw,60.2786
parakou_jc,setup_slack_ns,0.021389
parakou_jc,synth_cells,49110
parakou_jc,timed_endpoints,37378
parakou_jc,wire_length_um,222327
