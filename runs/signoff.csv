name,figure,value
cowrie_aed,bench_interp_taps,32
cowrie_aed,bench_latency_cycles,400
cowrie_aed,bench_resample_cycles,512
cowrie_aed,bench_video_words_per_cycle,1
cowrie_aed,cell_area_um2,427013
cowrie_aed,core_area_um2,4.59811e+06
cowrie_aed,die_area_um2,4.69721e+06
cowrie_aed,excepted_endpoints,2494
cowrie_aed,exceptions,21
cowrie_aed,hold_slack_ns,0.049658
cowrie_aed,max_delays_ns,46
cowrie_aed,period_ns,13.468
cowrie_aed,power_mw,92.8676
cowrie_aed,resample_cycles_per_tap,16
cowrie_aed,setup_slack_ns,1.31272
cowrie_aed,synth_cells,28811
cowrie_aed,timed_endpoints,62993
cowrie_aed,wire_length_um,1.91126e+06
cowrie_aed_compact,bench_interp_taps,32
cowrie_aed_compact,bench_latency_cycles,400
cowrie_aed_compact,bench_resample_cycles,512
cowrie_aed_compact,bench_video_words_per_cycle,1
cowrie_aed_compact,cell_area_um2,440341
cowrie_aed_compact,core_area_um2,3.18646e+06
cowrie_aed_compact,die_area_um2,3.26906e+06
cowrie_aed_compact,die_aspect_ratio,2.20155
cowrie_aed_compact,excepted_endpoints,2498
cowrie_aed_compact,exceptions,21
cowrie_aed_compact,hold_slack_ns,0.155547
cowrie_aed_compact,max_delays_ns,46
cowrie_aed_compact,period_ns,13.468
cowrie_aed_compact,power_mw,93.5801
cowrie_aed_compact,resample_cycles_per_tap,16
cowrie_aed_compact,setup_slack_ns,0.180105
cowrie_aed_compact,synth_cells,28811
cowrie_aed_compact,timed_endpoints,63031
cowrie_aed_compact,wire_length_um,2.20616e+06
cowrie_aed_eco1,bench_interp_taps,32
cowrie_aed_eco1,bench_latency_cycles,400
cowrie_aed_eco1,bench_resample_cycles,512
cowrie_aed_eco1,bench_video_words_per_cycle,1
cowrie_aed_eco1,cell_area_um2,405902
cowrie_aed_eco1,core_area_um2,4.59811e+06
cowrie_aed_eco1,die_area_um2,4.69721e+06
cowrie_aed_eco1,excepted_endpoints,2502
cowrie_aed_eco1,exceptions,21
cowrie_aed_eco1,hold_slack_ns,0.083293
cowrie_aed_eco1,max_delays_ns,46
cowrie_aed_eco1,period_ns,13.468
cowrie_aed_eco1,power_mw,90.0521
cowrie_aed_eco1,resample_cycles_per_tap,16
cowrie_aed_eco1,setup_slack_ns,0.602797
cowrie_aed_eco1,synth_cells,26700
cowrie_aed_eco1,timed_endpoints,61952
cowrie_aed_eco1,wire_length_um,1.81189e+06
cowrie_aed_eco2,bench_interp_taps,32
cowrie_aed_eco2,bench_latency_cycles,400
cowrie_aed_eco2,bench_resample_cycles,512
cowrie_aed_eco2,bench_video_words_per_cycle,1
cowrie_aed_eco2,cell_area_um2,405971
cowrie_aed_eco2,core_area_um2,4.59811e+06
cowrie_aed_eco2,die_area_um2,4.69721e+06
cowrie_aed_eco2,excepted_endpoints,2502
cowrie_aed_eco2,exceptions,21
cowrie_aed_eco2,hold_slack_ns,0.083162
cowrie_aed_eco2,max_delays_ns,46
cowrie_aed_eco2,period_ns,13.468
cowrie_aed_eco2,power_mw,90.0616
cowrie_aed_eco2,resample_cycles_per_tap,16
cowrie_aed_eco2,setup_slack_ns,0.602799
cowrie_aed_eco2,synth_cells,26760
cowrie_aed_eco2,timed_endpoints,61953
cowrie_aed_eco2,wire_length_um,1.81295e+06
