name,figure,value
falcon_siso,bench_block_cycles,4686
falcon_siso,bench_pass_cycles,1181
falcon_siso,cell_area_um2,1.4568e+06
falcon_siso,core_area_um2,5.06249e+06
falcon_siso,die_area_um2,5.15346e+06
falcon_siso,excepted_endpoints,2736
falcon_siso,exceptions,20
falcon_siso,hold_slack_ns,0.082241
falcon_siso,max_delays_ns,8
falcon_siso,multicycles,3
falcon_siso,period_ns,8.333
falcon_siso,power_mw,193.505
falcon_siso,setup_slack_ns,0.224936
falcon_siso,synth_cells,72384
falcon_siso,timed_endpoints,34844
falcon_siso,wire_length_um,6.80759e+06
falcon_siso_eco,bench_block_cycles,4686
falcon_siso_eco,bench_pass_cycles,1181
falcon_siso_eco,cell_area_um2,1.44164e+06
falcon_siso_eco,core_area_um2,5.06249e+06
falcon_siso_eco,die_area_um2,5.15346e+06
falcon_siso_eco,excepted_endpoints,2732
falcon_siso_eco,exceptions,18
falcon_siso_eco,hold_slack_ns,0.103255
falcon_siso_eco,max_delays_ns,8
falcon_siso_eco,multicycles,3
falcon_siso_eco,period_ns,8.333
falcon_siso_eco,power_mw,192.099
falcon_siso_eco,setup_slack_ns,0.096662
falcon_siso_eco,synth_cells,71995
falcon_siso_eco,timed_endpoints,34929
falcon_siso_eco,wire_length_um,6.70099e+06
