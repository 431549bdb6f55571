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
