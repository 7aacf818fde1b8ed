name,figure,value
rccb,bench_activity_end_ns,740502
rccb,bench_activity_start_ns,360
rccb,bench_cycles,85193
rccb,bench_latency_offset_max_cycles,24
rccb,bench_latency_offset_min_cycles,24
rccb,bench_out_pixels_per_cycle,2
rccb,cell_area_um2,715218
rccb,core_area_um2,3.75279e+06
rccb,die_area_um2,3.99729e+06
rccb,die_aspect_ratio,1.5784
rccb,excepted_endpoints,632
rccb,exceptions,14
rccb,hold_slack_ns,0.0666
rccb,latency_offset_spread_cycles,0
rccb,max_delays_ns,8
rccb,period_ns,8.695
rccb,power_mw,66.13
rccb,setup_slack_ns,0.67392
rccb,synth_cells,32084
rccb,timed_endpoints,24435
rccb,wire_length_um,2.37376e+06
