name,figure,value
pmcw_asap7,bench_cycles,6591
pmcw_asap7,bench_frame_to_chip_cycles,5
pmcw_asap7,bench_results_per_period,1
pmcw_asap7,bench_samples_per_cycle,2
pmcw_asap7,cell_area_um2,5030.61
pmcw_asap7,core_area_um2,8102.14
pmcw_asap7,die_area_um2,8506.99
pmcw_asap7,excepted_endpoints,922
pmcw_asap7,exceptions,7
pmcw_asap7,hold_slack_ns,0.010018
pmcw_asap7,max_delays_ns,11
pmcw_asap7,period_ns,1
pmcw_asap7,power_mw,14.5901
pmcw_asap7,setup_slack_ns,0.084224
pmcw_asap7,synth_cells,25294
pmcw_asap7,timed_endpoints,30374
pmcw_asap7,wire_length_um,140657
pmcw_asap7_8bin,bench_cycles,6591
pmcw_asap7_8bin,bench_frame_to_chip_cycles,5
pmcw_asap7_8bin,bench_results_per_period,1
pmcw_asap7_8bin,bench_samples_per_cycle,2
pmcw_asap7_8bin,cell_area_um2,6427.68
pmcw_asap7_8bin,core_area_um2,10184.8
pmcw_asap7_8bin,die_area_um2,10638
pmcw_asap7_8bin,excepted_endpoints,946
pmcw_asap7_8bin,exceptions,7
pmcw_asap7_8bin,hold_slack_ns,0.010077
pmcw_asap7_8bin,max_delays_ns,11
pmcw_asap7_8bin,period_ns,1
pmcw_asap7_8bin,power_mw,18.726
pmcw_asap7_8bin,setup_slack_ns,0.04462
pmcw_asap7_8bin,synth_cells,31931
pmcw_asap7_8bin,timed_endpoints,37948
pmcw_asap7_8bin,wire_length_um,172293
pmcw_asap7_8bin_eco2,bench_cycles,6591
pmcw_asap7_8bin_eco2,bench_frame_to_chip_cycles,5
pmcw_asap7_8bin_eco2,bench_results_per_period,1
pmcw_asap7_8bin_eco2,bench_samples_per_cycle,2
pmcw_asap7_8bin_eco2,cell_area_um2,6427.68
pmcw_asap7_8bin_eco2,core_area_um2,10184.8
pmcw_asap7_8bin_eco2,die_area_um2,10638
pmcw_asap7_8bin_eco2,excepted_endpoints,946
pmcw_asap7_8bin_eco2,exceptions,7
pmcw_asap7_8bin_eco2,hold_slack_ns,0.010068
pmcw_asap7_8bin_eco2,max_delays_ns,11
pmcw_asap7_8bin_eco2,period_ns,1
pmcw_asap7_8bin_eco2,power_mw,18.7271
pmcw_asap7_8bin_eco2,setup_slack_ns,0.04462
pmcw_asap7_8bin_eco2,synth_cells,32016
pmcw_asap7_8bin_eco2,timed_endpoints,37950
pmcw_asap7_8bin_eco2,wire_length_um,172748
pmcw_asap7_eco1,bench_cycles,6591
pmcw_asap7_eco1,bench_frame_to_chip_cycles,5
pmcw_asap7_eco1,bench_results_per_period,1
pmcw_asap7_eco1,bench_samples_per_cycle,2
pmcw_asap7_eco1,cell_area_um2,5046.55
pmcw_asap7_eco1,core_area_um2,8102.14
pmcw_asap7_eco1,die_area_um2,8506.99
pmcw_asap7_eco1,excepted_endpoints,946
pmcw_asap7_eco1,exceptions,7
pmcw_asap7_eco1,hold_slack_ns,0.010108
pmcw_asap7_eco1,max_delays_ns,11
pmcw_asap7_eco1,period_ns,1
pmcw_asap7_eco1,power_mw,14.6145
pmcw_asap7_eco1,setup_slack_ns,0.067239
pmcw_asap7_eco1,synth_cells,25407
pmcw_asap7_eco1,timed_endpoints,30498
pmcw_asap7_eco1,wire_length_um,140340
pmcw_ihp,bench_cycles,6566
pmcw_ihp,bench_frame_to_chip_cycles,5
pmcw_ihp,bench_results_per_period,1
pmcw_ihp,bench_samples_per_cycle,2
pmcw_ihp,cell_area_um2,780080
pmcw_ihp,core_area_um2,1.24947e+06
pmcw_ihp,die_area_um2,1.29829e+06
pmcw_ihp,excepted_endpoints,924
pmcw_ihp,exceptions,7
pmcw_ihp,hold_slack_ns,0.069793
pmcw_ihp,max_delays_ns,46.024
pmcw_ihp,period_ns,6.024
pmcw_ihp,power_mw,66.9092
pmcw_ihp,setup_slack_ns,0.78175
pmcw_ihp,synth_cells,34593
pmcw_ihp,timed_endpoints,30378
pmcw_ihp,wire_length_um,1.95165e+06
pmcw_ihp_250,bench_cycles,6620
pmcw_ihp_250,bench_frame_to_chip_cycles,5
pmcw_ihp_250,bench_results_per_period,1
pmcw_ihp_250,bench_samples_per_cycle,2
pmcw_ihp_250,cell_area_um2,792022
pmcw_ihp_250,core_area_um2,1.24947e+06
pmcw_ihp_250,die_area_um2,1.29829e+06
pmcw_ihp_250,excepted_endpoints,948
pmcw_ihp_250,exceptions,7
pmcw_ihp_250,hold_slack_ns,0.043915
pmcw_ihp_250,max_delays_ns,44
pmcw_ihp_250,period_ns,4
pmcw_ihp_250,power_mw,97.8939
pmcw_ihp_250,setup_slack_ns,0.040359
pmcw_ihp_250,synth_cells,35079
pmcw_ihp_250,timed_endpoints,30502
pmcw_ihp_250,wire_length_um,2.09e+06
pmcw_ihp_eco1,bench_cycles,6566
pmcw_ihp_eco1,bench_frame_to_chip_cycles,5
pmcw_ihp_eco1,bench_results_per_period,1
pmcw_ihp_eco1,bench_samples_per_cycle,2
pmcw_ihp_eco1,cell_area_um2,791933
pmcw_ihp_eco1,core_area_um2,1.24947e+06
pmcw_ihp_eco1,die_area_um2,1.29829e+06
pmcw_ihp_eco1,excepted_endpoints,948
pmcw_ihp_eco1,exceptions,7
pmcw_ihp_eco1,hold_slack_ns,0.073288
pmcw_ihp_eco1,max_delays_ns,46.024
pmcw_ihp_eco1,period_ns,6.024
pmcw_ihp_eco1,power_mw,67.1587
pmcw_ihp_eco1,setup_slack_ns,1.09876
pmcw_ihp_eco1,synth_cells,34540
pmcw_ihp_eco1,timed_endpoints,30502
pmcw_ihp_eco1,wire_length_um,1.97196e+06
