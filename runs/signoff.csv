name,figure,value
pmcw_asap7,bench_cycles,6287
pmcw_asap7,bench_frame_to_chip_cycles,5
pmcw_asap7,bench_results_per_period,1
pmcw_asap7,bench_samples_per_cycle,2
pmcw_asap7,cell_area_um2,4974.68
pmcw_asap7,core_area_um2,8102.14
pmcw_asap7,die_area_um2,8506.99
pmcw_asap7,excepted_endpoints,904
pmcw_asap7,exceptions,7
pmcw_asap7,hold_slack_ns,0.010088
pmcw_asap7,max_delays_ns,11
pmcw_asap7,period_ns,1
pmcw_asap7,power_mw,14.9845
pmcw_asap7,setup_slack_ns,0.064381
pmcw_asap7,synth_cells,24878
pmcw_asap7,timed_endpoints,30222
pmcw_asap7,wire_length_um,137602
pmcw_asap7_8bin,bench_cycles,6287
pmcw_asap7_8bin,bench_frame_to_chip_cycles,5
pmcw_asap7_8bin,bench_results_per_period,1
pmcw_asap7_8bin,bench_samples_per_cycle,2
pmcw_asap7_8bin,cell_area_um2,6401.99
pmcw_asap7_8bin,core_area_um2,10184.8
pmcw_asap7_8bin,die_area_um2,10638
pmcw_asap7_8bin,excepted_endpoints,928
pmcw_asap7_8bin,exceptions,7
pmcw_asap7_8bin,hold_slack_ns,0.010072
pmcw_asap7_8bin,max_delays_ns,11
pmcw_asap7_8bin,period_ns,1
pmcw_asap7_8bin,power_mw,19.318
pmcw_asap7_8bin,setup_slack_ns,0.052495
pmcw_asap7_8bin,synth_cells,31598
pmcw_asap7_8bin,timed_endpoints,37796
pmcw_asap7_8bin,wire_length_um,171045
pmcw_asap7_8bin_eco2,bench_cycles,6287
pmcw_asap7_8bin_eco2,bench_frame_to_chip_cycles,5
pmcw_asap7_8bin_eco2,bench_results_per_period,1
pmcw_asap7_8bin_eco2,bench_samples_per_cycle,2
pmcw_asap7_8bin_eco2,cell_area_um2,6401.99
pmcw_asap7_8bin_eco2,core_area_um2,10184.8
pmcw_asap7_8bin_eco2,die_area_um2,10638
pmcw_asap7_8bin_eco2,excepted_endpoints,928
pmcw_asap7_8bin_eco2,exceptions,7
pmcw_asap7_8bin_eco2,hold_slack_ns,0.009706
pmcw_asap7_8bin_eco2,max_delays_ns,11
pmcw_asap7_8bin_eco2,period_ns,1
pmcw_asap7_8bin_eco2,power_mw,19.3192
pmcw_asap7_8bin_eco2,setup_slack_ns,0.052473
pmcw_asap7_8bin_eco2,synth_cells,31476
pmcw_asap7_8bin_eco2,timed_endpoints,37798
pmcw_asap7_8bin_eco2,wire_length_um,171591
pmcw_asap7_eco1,bench_cycles,6287
pmcw_asap7_eco1,bench_frame_to_chip_cycles,5
pmcw_asap7_eco1,bench_results_per_period,1
pmcw_asap7_eco1,bench_samples_per_cycle,2
pmcw_asap7_eco1,cell_area_um2,5017.74
pmcw_asap7_eco1,core_area_um2,8102.14
pmcw_asap7_eco1,die_area_um2,8506.99
pmcw_asap7_eco1,excepted_endpoints,928
pmcw_asap7_eco1,exceptions,7
pmcw_asap7_eco1,hold_slack_ns,0.010088
pmcw_asap7_eco1,max_delays_ns,11
pmcw_asap7_eco1,period_ns,1
pmcw_asap7_eco1,power_mw,15.0074
pmcw_asap7_eco1,setup_slack_ns,0.058631
pmcw_asap7_eco1,synth_cells,25220
pmcw_asap7_eco1,timed_endpoints,30346
pmcw_asap7_eco1,wire_length_um,140626
pmcw_ihp,bench_cycles,6267
pmcw_ihp,bench_frame_to_chip_cycles,5
pmcw_ihp,bench_results_per_period,1
pmcw_ihp,bench_samples_per_cycle,2
pmcw_ihp,cell_area_um2,773720
pmcw_ihp,core_area_um2,1.24947e+06
pmcw_ihp,die_area_um2,1.29829e+06
pmcw_ihp,excepted_endpoints,904
pmcw_ihp,exceptions,7
pmcw_ihp,hold_slack_ns,0.058078
pmcw_ihp,max_delays_ns,46.024
pmcw_ihp,period_ns,6.024
pmcw_ihp,power_mw,68.4759
pmcw_ihp,setup_slack_ns,1.09876
pmcw_ihp,synth_cells,33963
pmcw_ihp,timed_endpoints,30222
pmcw_ihp,wire_length_um,1.93236e+06
pmcw_ihp_250,bench_cycles,6320
pmcw_ihp_250,bench_frame_to_chip_cycles,5
pmcw_ihp_250,bench_results_per_period,1
pmcw_ihp_250,bench_samples_per_cycle,2
pmcw_ihp_250,cell_area_um2,790207
pmcw_ihp_250,core_area_um2,1.24947e+06
pmcw_ihp_250,die_area_um2,1.29829e+06
pmcw_ihp_250,excepted_endpoints,928
pmcw_ihp_250,exceptions,7
pmcw_ihp_250,hold_slack_ns,0.062165
pmcw_ihp_250,max_delays_ns,44
pmcw_ihp_250,period_ns,4
pmcw_ihp_250,power_mw,104.085
pmcw_ihp_250,setup_slack_ns,0.03901
pmcw_ihp_250,synth_cells,34379
pmcw_ihp_250,timed_endpoints,30346
pmcw_ihp_250,wire_length_um,2.04628e+06
pmcw_ihp_eco1,bench_cycles,6267
pmcw_ihp_eco1,bench_frame_to_chip_cycles,5
pmcw_ihp_eco1,bench_results_per_period,1
pmcw_ihp_eco1,bench_samples_per_cycle,2
pmcw_ihp_eco1,cell_area_um2,779357
pmcw_ihp_eco1,core_area_um2,1.24947e+06
pmcw_ihp_eco1,die_area_um2,1.29829e+06
pmcw_ihp_eco1,excepted_endpoints,928
pmcw_ihp_eco1,exceptions,7
pmcw_ihp_eco1,hold_slack_ns,0.058548
pmcw_ihp_eco1,max_delays_ns,46.024
pmcw_ihp_eco1,period_ns,6.024
pmcw_ihp_eco1,power_mw,68.6009
pmcw_ihp_eco1,setup_slack_ns,0.772501
pmcw_ihp_eco1,synth_cells,34101
pmcw_ihp_eco1,timed_endpoints,30346
pmcw_ihp_eco1,wire_length_um,1.97352e+06
