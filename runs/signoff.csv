name,figure,value
rccb,bench_activity_end_ns,740502
rccb,bench_activity_start_ns,360
rccb,bench_cycles,85193
rccb,bench_latency_offset_max_cycles,24
rccb,bench_latency_offset_min_cycles,24
rccb,bench_out_pixels_per_cycle,2
rccb,cell_area_um2,750283
rccb,core_area_um2,3.75279e+06
rccb,die_area_um2,3.99729e+06
rccb,die_aspect_ratio,1.5784
rccb,excepted_endpoints,632
rccb,exceptions,14
rccb,hold_slack_ns,0.091488
rccb,latency_offset_spread_cycles,0
rccb,max_delays_ns,8
rccb,period_ns,8.695
rccb,power_mw,67.857
rccb,setup_slack_ns,0.646773
rccb,synth_cells,31947
rccb,timed_endpoints,24811
rccb,wire_length_um,2.398e+06
rccb_compact,bench_activity_end_ns,740502
rccb_compact,bench_activity_start_ns,360
rccb_compact,bench_cycles,85193
rccb_compact,bench_latency_offset_max_cycles,24
rccb_compact,bench_latency_offset_min_cycles,24
rccb_compact,bench_out_pixels_per_cycle,2
rccb_compact,cell_area_um2,710568
rccb_compact,core_area_um2,2.97917e+06
rccb_compact,die_area_um2,3.19754e+06
rccb_compact,die_aspect_ratio,1.58291
rccb_compact,excepted_endpoints,632
rccb_compact,exceptions,14
rccb_compact,hold_slack_ns,0.112155
rccb_compact,latency_offset_spread_cycles,0
rccb_compact,max_delays_ns,8
rccb_compact,period_ns,8.695
rccb_compact,power_mw,66.3463
rccb_compact,setup_slack_ns,0.195622
rccb_compact,synth_cells,31947
rccb_compact,timed_endpoints,24435
rccb_compact,wire_length_um,2.42237e+06
rccb_eco,bench_activity_end_ns,740502
rccb_eco,bench_activity_start_ns,360
rccb_eco,bench_cycles,85193
rccb_eco,bench_latency_offset_max_cycles,24
rccb_eco,bench_latency_offset_min_cycles,24
rccb_eco,bench_out_pixels_per_cycle,2
rccb_eco,cell_area_um2,750283
rccb_eco,core_area_um2,3.75279e+06
rccb_eco,die_area_um2,3.99729e+06
rccb_eco,die_aspect_ratio,1.5784
rccb_eco,excepted_endpoints,660
rccb_eco,exceptions,14
rccb_eco,hold_slack_ns,0.091488
rccb_eco,latency_offset_spread_cycles,0
rccb_eco,max_delays_ns,8
rccb_eco,moved_instances_pct,0
rccb_eco,period_ns,8.695
rccb_eco,power_mw,67.9283
rccb_eco,setup_slack_ns,0.505506
rccb_eco,synth_cells,32174
rccb_eco,timed_endpoints,24923
rccb_eco,wire_length_um,2.41756e+06
rccb_fast,bench_activity_end_ns,630863
rccb_fast,bench_activity_start_ns,360
rccb_fast,bench_cycles,85200
rccb_fast,bench_latency_offset_max_cycles,24
rccb_fast,bench_latency_offset_min_cycles,24
rccb_fast,bench_out_pixels_per_cycle,2
rccb_fast,cell_area_um2,707734
rccb_fast,core_area_um2,3.75279e+06
rccb_fast,die_area_um2,3.99729e+06
rccb_fast,die_aspect_ratio,1.5784
rccb_fast,excepted_endpoints,632
rccb_fast,exceptions,14
rccb_fast,hold_slack_ns,0.079012
rccb_fast,latency_offset_spread_cycles,0
rccb_fast,max_delays_ns,7
rccb_fast,period_ns,7.407
rccb_fast,power_mw,76.8181
rccb_fast,setup_slack_ns,0.163896
rccb_fast,synth_cells,32260
rccb_fast,timed_endpoints,24435
rccb_fast,wire_length_um,2.37299e+06
rccb_uhd,bench_activity_end_ns,740502
rccb_uhd,bench_activity_start_ns,360
rccb_uhd,bench_cycles,85193
rccb_uhd,bench_latency_offset_max_cycles,24
rccb_uhd,bench_latency_offset_min_cycles,24
rccb_uhd,bench_out_pixels_per_cycle,2
rccb_uhd,cell_area_um2,713012
rccb_uhd,core_area_um2,6.30504e+06
rccb_uhd,die_area_um2,6.62034e+06
rccb_uhd,die_aspect_ratio,1.55992
rccb_uhd,excepted_endpoints,632
rccb_uhd,exceptions,14
rccb_uhd,hold_slack_ns,0.125923
rccb_uhd,latency_offset_spread_cycles,0
rccb_uhd,max_delays_ns,8
rccb_uhd,period_ns,8.695
rccb_uhd,power_mw,60.1542
rccb_uhd,setup_slack_ns,0.699234
rccb_uhd,synth_cells,31381
rccb_uhd,timed_endpoints,24651
rccb_uhd,wire_length_um,2.59625e+06
