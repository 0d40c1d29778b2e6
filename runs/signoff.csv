name,figure,value
dcn_slice,bench_cycles,8399
dcn_slice,bench_taps_per_cycle,1
dcn_slice,cell_area_um2,3851.06
dcn_slice,core_area_um2,11591.1
dcn_slice,die_area_um2,11834.3
dcn_slice,excepted_endpoints,0
dcn_slice,exceptions,4
dcn_slice,hold_slack_ns,0.005471
dcn_slice,period_ns,0.937
dcn_slice,power_mw,96.7684
dcn_slice,setup_slack_ns,0.005498
dcn_slice,synth_cells,24916
dcn_slice,timed_endpoints,13836
dcn_slice,wire_length_um,228343
dcn_slice_eco,bench_cycles,8399
dcn_slice_eco,bench_taps_per_cycle,1
dcn_slice_eco,cell_area_um2,4019.33
dcn_slice_eco,core_area_um2,11591.1
dcn_slice_eco,die_area_um2,11834.3
dcn_slice_eco,excepted_endpoints,0
dcn_slice_eco,exceptions,4
dcn_slice_eco,hold_slack_ns,0.004189
dcn_slice_eco,period_ns,0.937
dcn_slice_eco,power_mw,97.8142
dcn_slice_eco,setup_slack_ns,0.007287
dcn_slice_eco,synth_cells,24916
dcn_slice_eco,timed_endpoints,13836
dcn_slice_eco,wire_length_um,241216
nickeline_dcn,bench_cycles,8399
nickeline_dcn,bench_taps_per_cycle,1
nickeline_dcn,cell_area_um2,6071.49
nickeline_dcn,core_area_um2,70837.9
nickeline_dcn,die_area_um2,71466.1
nickeline_dcn,excepted_endpoints,758
nickeline_dcn,exceptions,14
nickeline_dcn,hold_slack_ns,0.003408
nickeline_dcn,max_delays_ns,0.937
nickeline_dcn,period_ns,0.937
nickeline_dcn,power_mw,425.12
nickeline_dcn,setup_slack_ns,0.005141
nickeline_dcn,synth_cells,37147
nickeline_dcn,timed_endpoints,21693
nickeline_dcn,wire_length_um,430952
nickeline_dcn_eco,bench_cycles,8399
nickeline_dcn_eco,bench_taps_per_cycle,1
nickeline_dcn_eco,cell_area_um2,6282.19
nickeline_dcn_eco,core_area_um2,70837.9
nickeline_dcn_eco,die_area_um2,71466.1
nickeline_dcn_eco,excepted_endpoints,758
nickeline_dcn_eco,exceptions,14
nickeline_dcn_eco,hold_slack_ns,0.003648
nickeline_dcn_eco,max_delays_ns,0.937
nickeline_dcn_eco,period_ns,0.937
nickeline_dcn_eco,power_mw,429.896
nickeline_dcn_eco,setup_slack_ns,0.008527
nickeline_dcn_eco,synth_cells,37157
nickeline_dcn_eco,timed_endpoints,21693
nickeline_dcn_eco,wire_length_um,429393
