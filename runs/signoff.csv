name,figure,value
sfb,bench_cycles,58479
sfb,bench_latency_cycles,74
sfb,bench_mbist_cycles,2533
sfb,bench_output_rate,8
sfb,bench_peak_end_ns,371552
sfb,bench_peak_start_ns,311980
sfb,bench_sb_ready_low_per_frame_permuted,282.2
sfb,bench_sb_ready_low_per_frame_sequential,256
sfb,bench_sb_stalls_per_frame_permuted,26.2
sfb,bench_sb_stalls_per_frame_sequential,0
sfb,cell_area_um2,473439
sfb,core_area_um2,1.9737e+06
sfb,die_area_um2,2.05753e+06
sfb,excepted_endpoints,2034
sfb,exceptions,15
sfb,hold_slack_ns,0.091882
sfb,max_delays_ns,7
sfb,period_ns,7.272
sfb,power_mw,31.2055
sfb,setup_slack_ns,0.521399
sfb,synth_cells,25437
sfb,timed_endpoints,29379
sfb,wire_length_um,1.76902e+06
sfb_1_1,bench_cycles,58639
sfb_1_1,bench_latency_cycles,74
sfb_1_1,bench_mbist_cycles,2527
sfb_1_1,bench_output_rate,8
sfb_1_1,bench_peak_end_ns,371792
sfb_1_1,bench_peak_start_ns,312220
sfb_1_1,bench_sb_ready_low_per_frame_permuted,277
sfb_1_1,bench_sb_ready_low_per_frame_sequential,256
sfb_1_1,bench_sb_stalls_per_frame_permuted,21
sfb_1_1,bench_sb_stalls_per_frame_sequential,0
sfb_1_1,cell_area_um2,475727
sfb_1_1,core_area_um2,1.9737e+06
sfb_1_1,die_area_um2,2.05753e+06
sfb_1_1,excepted_endpoints,2065
sfb_1_1,exceptions,16
sfb_1_1,hold_slack_ns,0.092006
sfb_1_1,max_delays_ns,10.5
sfb_1_1,period_ns,7.272
sfb_1_1,power_mw,31.2467
sfb_1_1,setup_slack_ns,0.281724
sfb_1_1,synth_cells,25619
sfb_1_1,timed_endpoints,29492
sfb_1_1,wire_length_um,1.79514e+06
sfb_1_2,bench_cycles,58639
sfb_1_2,bench_latency_cycles,74
sfb_1_2,bench_mbist_cycles,2527
sfb_1_2,bench_output_rate,8
sfb_1_2,bench_peak_end_ns,371792
sfb_1_2,bench_peak_start_ns,312220
sfb_1_2,bench_sb_ready_low_per_frame_permuted,277
sfb_1_2,bench_sb_ready_low_per_frame_sequential,256
sfb_1_2,bench_sb_stalls_per_frame_permuted,21
sfb_1_2,bench_sb_stalls_per_frame_sequential,0
sfb_1_2,cell_area_um2,488841
sfb_1_2,core_area_um2,1.9737e+06
sfb_1_2,die_area_um2,2.05753e+06
sfb_1_2,excepted_endpoints,2065
sfb_1_2,exceptions,16
sfb_1_2,hold_slack_ns,0.091617
sfb_1_2,max_delays_ns,10.5
sfb_1_2,period_ns,7.272
sfb_1_2,power_mw,31.2851
sfb_1_2,setup_slack_ns,0.280598
sfb_1_2,synth_cells,25619
sfb_1_2,timed_endpoints,29492
sfb_1_2,wire_length_um,1.8029e+06
sfb_1_3,bench_cycles,58639
sfb_1_3,bench_latency_cycles,74
sfb_1_3,bench_mbist_cycles,2527
sfb_1_3,bench_output_rate,8
sfb_1_3,bench_peak_end_ns,371792
sfb_1_3,bench_peak_start_ns,312220
sfb_1_3,bench_sb_ready_low_per_frame_permuted,277
sfb_1_3,bench_sb_ready_low_per_frame_sequential,256
sfb_1_3,bench_sb_stalls_per_frame_permuted,21
sfb_1_3,bench_sb_stalls_per_frame_sequential,0
sfb_1_3,cell_area_um2,488841
sfb_1_3,core_area_um2,1.9737e+06
sfb_1_3,die_area_um2,2.05753e+06
sfb_1_3,excepted_endpoints,2069
sfb_1_3,exceptions,16
sfb_1_3,hold_slack_ns,0.091695
sfb_1_3,max_delays_ns,10.5
sfb_1_3,period_ns,7.272
sfb_1_3,power_mw,31.2976
sfb_1_3,setup_slack_ns,0.274689
sfb_1_3,synth_cells,25557
sfb_1_3,timed_endpoints,29512
sfb_1_3,wire_length_um,1.8051e+06
sfb_2_0,bench_cycles,58639
sfb_2_0,bench_latency_cycles,74
sfb_2_0,bench_mbist_cycles,2527
sfb_2_0,bench_output_rate,8
sfb_2_0,bench_peak_end_ns,371792
sfb_2_0,bench_peak_start_ns,312220
sfb_2_0,bench_sb_ready_low_per_frame_permuted,277
sfb_2_0,bench_sb_ready_low_per_frame_sequential,256
sfb_2_0,bench_sb_stalls_per_frame_permuted,21
sfb_2_0,bench_sb_stalls_per_frame_sequential,0
sfb_2_0,cell_area_um2,449726
sfb_2_0,core_area_um2,1.9737e+06
sfb_2_0,die_area_um2,2.05753e+06
sfb_2_0,excepted_endpoints,2041
sfb_2_0,exceptions,16
sfb_2_0,hold_slack_ns,0.022314
sfb_2_0,max_delays_ns,10.5
sfb_2_0,period_ns,7.272
sfb_2_0,power_mw,25.2206
sfb_2_0,setup_slack_ns,0.349029
sfb_2_0,synth_cells,23609
sfb_2_0,timed_endpoints,28223
sfb_2_0,wire_length_um,1.79116e+06
sfb_2_1,bench_cycles,62247
sfb_2_1,bench_latency_cycles,74
sfb_2_1,bench_mbist_cycles,2529
sfb_2_1,bench_output_rate,8
sfb_2_1,bench_peak_end_ns,365014
sfb_2_1,bench_peak_start_ns,310406
sfb_2_1,bench_sb_ready_low_per_frame_permuted,282.2
sfb_2_1,bench_sb_ready_low_per_frame_sequential,256
sfb_2_1,bench_sb_stalls_per_frame_permuted,26.2
sfb_2_1,bench_sb_stalls_per_frame_sequential,0
sfb_2_1,cell_area_um2,461583
sfb_2_1,core_area_um2,1.9737e+06
sfb_2_1,die_area_um2,2.05753e+06
sfb_2_1,excepted_endpoints,2085
sfb_2_1,exceptions,16
sfb_2_1,hold_slack_ns,0.027435
sfb_2_1,max_delays_ns,9.6
sfb_2_1,period_ns,6.666
sfb_2_1,power_mw,26.7637
sfb_2_1,setup_slack_ns,0.449978
sfb_2_1,synth_cells,24317
sfb_2_1,timed_endpoints,28779
sfb_2_1,wire_length_um,1.78542e+06
sfb_3_0,bench_cycles,62247
sfb_3_0,bench_latency_cycles,74
sfb_3_0,bench_mbist_cycles,2529
sfb_3_0,bench_output_rate,8
sfb_3_0,bench_peak_end_ns,365014
sfb_3_0,bench_peak_start_ns,310406
sfb_3_0,bench_sb_ready_low_per_frame_permuted,282.2
sfb_3_0,bench_sb_ready_low_per_frame_sequential,256
sfb_3_0,bench_sb_stalls_per_frame_permuted,26.2
sfb_3_0,bench_sb_stalls_per_frame_sequential,0
sfb_3_0,cell_area_um2,469371
sfb_3_0,core_area_um2,1.97878e+06
sfb_3_0,die_area_um2,2.0736e+06
sfb_3_0,excepted_endpoints,2012
sfb_3_0,exceptions,16
sfb_3_0,hold_slack_ns,0.044259
sfb_3_0,max_delays_ns,9.6
sfb_3_0,period_ns,6.666
sfb_3_0,power_mw,27.4775
sfb_3_0,setup_slack_ns,0.76367
sfb_3_0,synth_cells,24273
sfb_3_0,timed_endpoints,28829
sfb_3_0,wire_length_um,1.89954e+06
