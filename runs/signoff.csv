name,figure,value
hopak_mmt,bench_frame_cycles,3542
hopak_mmt,bench_lanes,1
hopak_mmt,bench_steady_from_ns,31146
hopak_mmt,bench_steady_to_ns,81506
hopak_mmt,cell_area_um2,8606.46
hopak_mmt,core_area_um2,29989.7
hopak_mmt,die_area_um2,31537.1
hopak_mmt,excepted_endpoints,956
hopak_mmt,exceptions,15
hopak_mmt,frame_interval_ratio,0.988281
hopak_mmt,hold_slack_ns,0.008031
hopak_mmt,max_delays_ns,16.6667
hopak_mmt,period_ns,0.888889
hopak_mmt,power_mw,62.2349
hopak_mmt,setup_slack_ns,0.100128
hopak_mmt,synth_cells,48820
hopak_mmt,timed_endpoints,46592
hopak_mmt,wire_length_um,429463
hopak_mmt_1250,bench_frame_cycles,3542
hopak_mmt_1250,bench_lanes,1
hopak_mmt_1250,bench_steady_from_ns,28860
hopak_mmt_1250,bench_steady_to_ns,74179
hopak_mmt_1250,cell_area_um2,8667.1
hopak_mmt_1250,core_area_um2,29989.7
hopak_mmt_1250,die_area_um2,31537.1
hopak_mmt_1250,excepted_endpoints,956
hopak_mmt_1250,exceptions,15
hopak_mmt_1250,frame_interval_ratio,0.988281
hopak_mmt_1250,hold_slack_ns,0.008389
hopak_mmt_1250,max_delays_ns,16.4
hopak_mmt_1250,period_ns,0.8
hopak_mmt_1250,power_mw,68.9865
hopak_mmt_1250,setup_slack_ns,0.077733
hopak_mmt_1250,synth_cells,48898
hopak_mmt_1250,timed_endpoints,46592
hopak_mmt_1250,wire_length_um,424827
hopak_mmt_2l,bench_frame_cycles,2582
hopak_mmt_2l,bench_lanes,2
hopak_mmt_2l,bench_steady_from_ns,26353
hopak_mmt_2l,bench_steady_to_ns,63058
hopak_mmt_2l,cell_area_um2,9782.48
hopak_mmt_2l,core_area_um2,31964.5
hopak_mmt_2l,die_area_um2,33561.3
hopak_mmt_2l,excepted_endpoints,958
hopak_mmt_2l,exceptions,15
hopak_mmt_2l,frame_interval_ratio,0.956296
hopak_mmt_2l,hold_slack_ns,0.007798
hopak_mmt_2l,lanes,2
hopak_mmt_2l,max_delays_ns,16.6667
hopak_mmt_2l,period_ns,0.888889
hopak_mmt_2l,power_mw,40.2796
hopak_mmt_2l,setup_slack_ns,0.051726
hopak_mmt_2l,synth_cells,55213
hopak_mmt_2l,timed_endpoints,48896
hopak_mmt_2l,wire_length_um,478525
hopak_mmt_eco1,bench_frame_cycles,3542
hopak_mmt_eco1,bench_lanes,1
hopak_mmt_eco1,bench_steady_from_ns,31146
hopak_mmt_eco1,bench_steady_to_ns,81506
hopak_mmt_eco1,cell_area_um2,8606.81
hopak_mmt_eco1,core_area_um2,29989.7
hopak_mmt_eco1,die_area_um2,31537.1
hopak_mmt_eco1,excepted_endpoints,956
hopak_mmt_eco1,exceptions,15
hopak_mmt_eco1,frame_interval_ratio,0.988281
hopak_mmt_eco1,hold_slack_ns,0.008031
hopak_mmt_eco1,max_delays_ns,16.6667
hopak_mmt_eco1,period_ns,0.888889
hopak_mmt_eco1,power_mw,62.2358
hopak_mmt_eco1,setup_slack_ns,0.100128
hopak_mmt_eco1,synth_cells,48870
hopak_mmt_eco1,timed_endpoints,46592
hopak_mmt_eco1,wire_length_um,429502
hopak_mmt_eco2,bench_frame_cycles,3542
hopak_mmt_eco2,bench_lanes,1
hopak_mmt_eco2,bench_steady_from_ns,31146
hopak_mmt_eco2,bench_steady_to_ns,81506
hopak_mmt_eco2,cell_area_um2,8740.91
hopak_mmt_eco2,core_area_um2,29989.7
hopak_mmt_eco2,die_area_um2,31537.1
hopak_mmt_eco2,excepted_endpoints,958
hopak_mmt_eco2,exceptions,15
hopak_mmt_eco2,frame_interval_ratio,0.988281
hopak_mmt_eco2,hold_slack_ns,0.002998
hopak_mmt_eco2,max_delays_ns,16.6667
hopak_mmt_eco2,period_ns,0.888889
hopak_mmt_eco2,power_mw,37.1015
hopak_mmt_eco2,setup_slack_ns,0.087325
hopak_mmt_eco2,synth_cells,48863
hopak_mmt_eco2,timed_endpoints,46630
hopak_mmt_eco2,wire_length_um,434355
hopak_mmt_lp,bench_frame_cycles,3542
hopak_mmt_lp,bench_lanes,1
hopak_mmt_lp,bench_steady_from_ns,31146
hopak_mmt_lp,bench_steady_to_ns,81506
hopak_mmt_lp,cell_area_um2,8610.89
hopak_mmt_lp,core_area_um2,29989.7
hopak_mmt_lp,die_area_um2,31537.1
hopak_mmt_lp,excepted_endpoints,956
hopak_mmt_lp,exceptions,15
hopak_mmt_lp,frame_interval_ratio,0.988281
hopak_mmt_lp,hold_slack_ns,0.008358
hopak_mmt_lp,max_delays_ns,16.6667
hopak_mmt_lp,period_ns,0.888889
hopak_mmt_lp,power_mw,37.0867
hopak_mmt_lp,setup_slack_ns,0.088306
hopak_mmt_lp,synth_cells,48378
hopak_mmt_lp,timed_endpoints,46622
hopak_mmt_lp,wire_length_um,427438
hopak_mmt_r16,bench_frame_cycles,3542
hopak_mmt_r16,bench_lanes,1
hopak_mmt_r16,bench_steady_from_ns,31146
hopak_mmt_r16,bench_steady_to_ns,81506
hopak_mmt_r16,cell_area_um2,8732.79
hopak_mmt_r16,core_area_um2,29989.7
hopak_mmt_r16,die_area_um2,31537.1
hopak_mmt_r16,excepted_endpoints,2168
hopak_mmt_r16,exceptions,17
hopak_mmt_r16,frame_interval_ratio,0.988281
hopak_mmt_r16,hold_slack_ns,0.007286
hopak_mmt_r16,max_delays_ns,23.9156
hopak_mmt_r16,period_ns,0.888889
hopak_mmt_r16,power_mw,37.2237
hopak_mmt_r16,setup_slack_ns,0.097419
hopak_mmt_r16,synth_cells,48742
hopak_mmt_r16,timed_endpoints,46654
hopak_mmt_r16,wire_length_um,430383
hopak_mmt_r21,bench_frame_cycles,2582
hopak_mmt_r21,bench_lanes,2
hopak_mmt_r21,bench_steady_from_ns,26353
hopak_mmt_r21,bench_steady_to_ns,63058
hopak_mmt_r21,cell_area_um2,9839.72
hopak_mmt_r21,core_area_um2,31964.5
hopak_mmt_r21,die_area_um2,33561.3
hopak_mmt_r21,excepted_endpoints,2168
hopak_mmt_r21,exceptions,17
hopak_mmt_r21,frame_interval_ratio,0.956296
hopak_mmt_r21,hold_slack_ns,0.008901
hopak_mmt_r21,lanes,2
hopak_mmt_r21,max_delays_ns,23.9156
hopak_mmt_r21,period_ns,0.888889
hopak_mmt_r21,power_mw,40.5599
hopak_mmt_r21,setup_slack_ns,0.085266
hopak_mmt_r21,synth_cells,55535
hopak_mmt_r21,timed_endpoints,48912
hopak_mmt_r21,wire_length_um,468897
hopak_mmt_spare,bench_frame_cycles,3542
hopak_mmt_spare,bench_lanes,1
hopak_mmt_spare,bench_steady_from_ns,31146
hopak_mmt_spare,bench_steady_to_ns,81506
hopak_mmt_spare,cell_area_um2,8740.91
hopak_mmt_spare,core_area_um2,29989.7
hopak_mmt_spare,die_area_um2,31537.1
hopak_mmt_spare,excepted_endpoints,956
hopak_mmt_spare,exceptions,15
hopak_mmt_spare,frame_interval_ratio,0.988281
hopak_mmt_spare,hold_slack_ns,0.002998
hopak_mmt_spare,max_delays_ns,16.6667
hopak_mmt_spare,period_ns,0.888889
hopak_mmt_spare,power_mw,37.0956
hopak_mmt_spare,setup_slack_ns,0.0873
hopak_mmt_spare,synth_cells,48378
hopak_mmt_spare,timed_endpoints,46622
hopak_mmt_spare,wire_length_um,433707
