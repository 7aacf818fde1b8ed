name,figure,value
rccb,bench_activity_end_ns,740502
rccb,bench_activity_start_ns,360
rccb,bench_cycles,85193
rccb,bench_latency_offset_max_cycles,24
rccb,bench_latency_offset_min_cycles,24
rccb,bench_out_pixels_per_cycle,2
rccb,cell_area_um2,753646
rccb,core_area_um2,3.75279e+06
rccb,die_area_um2,3.99729e+06
rccb,die_aspect_ratio,1.5784
rccb,excepted_endpoints,632
rccb,exceptions,14
rccb,hold_slack_ns,0.08694
rccb,latency_offset_spread_cycles,0
rccb,max_delays_ns,8
rccb,period_ns,8.695
rccb,power_mw,67.9546
rccb,setup_slack_ns,0.625023
rccb,synth_cells,32084
rccb,timed_endpoints,24811
rccb,wire_length_um,2.41452e+06
rccb_compact,bench_activity_end_ns,740502
rccb_compact,bench_activity_start_ns,360
rccb_compact,bench_cycles,85193
rccb_compact,bench_latency_offset_max_cycles,24
rccb_compact,bench_latency_offset_min_cycles,24
rccb_compact,bench_out_pixels_per_cycle,2
rccb_compact,cell_area_um2,711773
rccb_compact,core_area_um2,2.97917e+06
rccb_compact,die_area_um2,3.19754e+06
rccb_compact,die_aspect_ratio,1.58291
rccb_compact,excepted_endpoints,632
rccb_compact,exceptions,14
rccb_compact,hold_slack_ns,0.109416
rccb_compact,latency_offset_spread_cycles,0
rccb_compact,max_delays_ns,8
rccb_compact,period_ns,8.695
rccb_compact,power_mw,66.0137
rccb_compact,setup_slack_ns,0.500711
rccb_compact,synth_cells,32084
rccb_compact,timed_endpoints,24435
rccb_compact,wire_length_um,2.41916e+06
rccb_eco,bench_activity_end_ns,740502
rccb_eco,bench_activity_start_ns,360
rccb_eco,bench_cycles,85193
rccb_eco,bench_latency_offset_max_cycles,24
rccb_eco,bench_latency_offset_min_cycles,24
rccb_eco,bench_out_pixels_per_cycle,2
rccb_eco,cell_area_um2,753646
rccb_eco,core_area_um2,3.75279e+06
rccb_eco,die_area_um2,3.99729e+06
rccb_eco,die_aspect_ratio,1.5784
rccb_eco,excepted_endpoints,660
rccb_eco,exceptions,14
rccb_eco,hold_slack_ns,0.08694
rccb_eco,latency_offset_spread_cycles,0
rccb_eco,max_delays_ns,8
rccb_eco,moved_instances_pct,0
rccb_eco,period_ns,8.695
rccb_eco,power_mw,68.0301
rccb_eco,setup_slack_ns,0.529746
rccb_eco,synth_cells,32213
rccb_eco,timed_endpoints,24923
rccb_eco,wire_length_um,2.43667e+06
rccb_fast,bench_activity_end_ns,630863
rccb_fast,bench_activity_start_ns,360
rccb_fast,bench_cycles,85200
rccb_fast,bench_latency_offset_max_cycles,24
rccb_fast,bench_latency_offset_min_cycles,24
rccb_fast,bench_out_pixels_per_cycle,2
rccb_fast,cell_area_um2,702886
rccb_fast,core_area_um2,3.75279e+06
rccb_fast,die_area_um2,3.99729e+06
rccb_fast,die_aspect_ratio,1.5784
rccb_fast,excepted_endpoints,632
rccb_fast,exceptions,14
rccb_fast,hold_slack_ns,0.075059
rccb_fast,latency_offset_spread_cycles,0
rccb_fast,max_delays_ns,7
rccb_fast,period_ns,7.407
rccb_fast,power_mw,76.7411
rccb_fast,setup_slack_ns,0.169139
rccb_fast,synth_cells,32168
rccb_fast,timed_endpoints,24435
rccb_fast,wire_length_um,2.35832e+06
rccb_uhd,bench_activity_end_ns,740502
rccb_uhd,bench_activity_start_ns,360
rccb_uhd,bench_cycles,85193
rccb_uhd,bench_latency_offset_max_cycles,24
rccb_uhd,bench_latency_offset_min_cycles,24
rccb_uhd,bench_out_pixels_per_cycle,2
rccb_uhd,cell_area_um2,711185
rccb_uhd,core_area_um2,6.30504e+06
rccb_uhd,die_area_um2,6.62034e+06
rccb_uhd,die_aspect_ratio,1.55992
rccb_uhd,excepted_endpoints,632
rccb_uhd,exceptions,14
rccb_uhd,hold_slack_ns,0.121637
rccb_uhd,latency_offset_spread_cycles,0
rccb_uhd,max_delays_ns,8
rccb_uhd,period_ns,8.695
rccb_uhd,power_mw,59.5142
rccb_uhd,setup_slack_ns,0.6526
rccb_uhd,synth_cells,31461
rccb_uhd,timed_endpoints,24651
rccb_uhd,wire_length_um,2.59581e+06
