name,figure,value
oahu_mlse,bench_throughput_msym_s,197
oahu_mlse,cell_area_um2,9559.65
oahu_mlse,core_area_um2,38139
oahu_mlse,die_area_um2,40105.1
oahu_mlse,excepted_endpoints,3764
oahu_mlse,exceptions,24
oahu_mlse,hold_slack_ns,0.003475
oahu_mlse,max_delays_ns,15.9766
oahu_mlse,period_ns,0.976562
oahu_mlse,power_mw,67.5336
oahu_mlse,setup_slack_ns,0.05677
oahu_mlse,synth_cells,54378
oahu_mlse,timed_endpoints,49794
oahu_mlse,wire_length_um,461062
oahu_mlse_coded,bench_throughput_msym_s,197
oahu_mlse_coded,cell_area_um2,10638.3
oahu_mlse_coded,core_area_um2,38139
oahu_mlse_coded,die_area_um2,40105.1
oahu_mlse_coded,excepted_endpoints,3764
oahu_mlse_coded,exceptions,24
oahu_mlse_coded,hold_slack_ns,0.013788
oahu_mlse_coded,max_delays_ns,15.9766
oahu_mlse_coded,period_ns,0.976562
oahu_mlse_coded,power_mw,70.1679
oahu_mlse_coded,setup_slack_ns,0.013782
oahu_mlse_coded,synth_cells,58690
oahu_mlse_coded,timed_endpoints,52144
oahu_mlse_coded,wire_length_um,517099
oahu_mlse_eco,bench_throughput_msym_s,197
oahu_mlse_eco,cell_area_um2,9851.72
oahu_mlse_eco,core_area_um2,38139
oahu_mlse_eco,die_area_um2,40105.1
oahu_mlse_eco,excepted_endpoints,3764
oahu_mlse_eco,exceptions,24
oahu_mlse_eco,hold_slack_ns,0.013819
oahu_mlse_eco,max_delays_ns,15.9766
oahu_mlse_eco,period_ns,0.976562
oahu_mlse_eco,power_mw,67.6765
oahu_mlse_eco,setup_slack_ns,0.046179
oahu_mlse_eco,synth_cells,54378
oahu_mlse_eco,timed_endpoints,49794
oahu_mlse_eco,wire_length_um,463371
oahu_mlse_le1m,bench_throughput_msym_s,197
oahu_mlse_le1m,cell_area_um2,10275.1
oahu_mlse_le1m,core_area_um2,38139
oahu_mlse_le1m,die_area_um2,40105.1
oahu_mlse_le1m,excepted_endpoints,3764
oahu_mlse_le1m,exceptions,24
oahu_mlse_le1m,hold_slack_ns,0.013819
oahu_mlse_le1m,max_delays_ns,15.9766
oahu_mlse_le1m,period_ns,0.976562
oahu_mlse_le1m,power_mw,69.0844
oahu_mlse_le1m,setup_slack_ns,0.014863
oahu_mlse_le1m,synth_cells,57045
oahu_mlse_le1m,timed_endpoints,51012
oahu_mlse_le1m,wire_length_um,488502
oahu_mlse_r2,bench_throughput_msym_s,204
oahu_mlse_r2,cell_area_um2,12990.1
oahu_mlse_r2,core_area_um2,38139
oahu_mlse_r2,die_area_um2,40105.1
oahu_mlse_r2,excepted_endpoints,3764
oahu_mlse_r2,exceptions,24
oahu_mlse_r2,hold_slack_ns,0.012255
oahu_mlse_r2,max_delays_ns,15.9766
oahu_mlse_r2,period_ns,0.976562
oahu_mlse_r2,power_mw,40.8896
oahu_mlse_r2,setup_slack_ns,0.0596
oahu_mlse_r2,synth_cells,70517
oahu_mlse_r2,timed_endpoints,61702
oahu_mlse_r2,wire_length_um,686450
