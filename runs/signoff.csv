name,figure,value
hpxl_part,bench_cycles,4106
hpxl_part,bench_quad_latency_cycles,20
hpxl_part,bench_rowwalk_samples_per_kcycle,7984
hpxl_part,bench_samples_per_kcycle,7980
hpxl_part,cell_area_um2,7436.81
hpxl_part,core_area_um2,16346.2
hpxl_part,die_area_um2,16914.6
hpxl_part,excepted_endpoints,8
hpxl_part,exceptions,6
hpxl_part,hold_slack_ns,0.003697
hpxl_part,max_delays_ns,0.889
hpxl_part,period_ns,0.889
hpxl_part,power_mw,80.1612
hpxl_part,setup_slack_ns,0.001753
hpxl_part,synth_cells,53291
hpxl_part,timed_endpoints,26396
hpxl_part,wire_length_um,311033
