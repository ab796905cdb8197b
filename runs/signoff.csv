name,figure,value
tugela_fb,bench_beam_latency_idle_max,7
tugela_fb,bench_pulses_per_kcycle,1000
tugela_fb,bench_traffic_end_ns,1.16417e+06
tugela_fb,bench_traffic_start_ns,1.04129e+06
tugela_fb,cell_area_um2,1.39888e+06
tugela_fb,core_area_um2,5.16801e+06
tugela_fb,die_area_um2,5.30647e+06
tugela_fb,excepted_endpoints,912
tugela_fb,exceptions,10
tugela_fb,hold_slack_ns,0.064479
tugela_fb,max_delays_ns,13.333
tugela_fb,period_ns,8.333
tugela_fb,power_mw,35.6254
tugela_fb,setup_slack_ns,0.553107
tugela_fb,synth_cells,46358
tugela_fb,timed_endpoints,59522
tugela_fb,wire_length_um,4.03732e+06
tugela_fb_135,bench_beam_latency_idle_max,7
tugela_fb_135,bench_pulses_per_kcycle,1000
tugela_fb_135,bench_traffic_end_ns,1.1497e+06
tugela_fb_135,bench_traffic_start_ns,1.04069e+06
tugela_fb_135,cell_area_um2,1.39888e+06
tugela_fb_135,core_area_um2,5.16801e+06
tugela_fb_135,die_area_um2,5.30647e+06
tugela_fb_135,excepted_endpoints,912
tugela_fb_135,exceptions,10
tugela_fb_135,hold_slack_ns,0.064479
tugela_fb_135,max_delays_ns,12.407
tugela_fb_135,period_ns,7.407
tugela_fb_135,power_mw,39.9018
tugela_fb_135,setup_slack_ns,0.082036
tugela_fb_135,synth_cells,46358
tugela_fb_135,timed_endpoints,59522
tugela_fb_135,wire_length_um,4.03732e+06
tugela_fb_eco,bench_beam_latency_idle_max,7
tugela_fb_eco,bench_pulses_per_kcycle,1000
tugela_fb_eco,bench_traffic_end_ns,1.16417e+06
tugela_fb_eco,bench_traffic_start_ns,1.04129e+06
tugela_fb_eco,cell_area_um2,1.39547e+06
tugela_fb_eco,core_area_um2,5.16801e+06
tugela_fb_eco,die_area_um2,5.30647e+06
tugela_fb_eco,excepted_endpoints,914
tugela_fb_eco,exceptions,10
tugela_fb_eco,hold_slack_ns,0.059217
tugela_fb_eco,max_delays_ns,13.333
tugela_fb_eco,period_ns,8.333
tugela_fb_eco,power_mw,35.5948
tugela_fb_eco,setup_slack_ns,0.659437
tugela_fb_eco,synth_cells,46572
tugela_fb_eco,timed_endpoints,59461
tugela_fb_eco,wire_length_um,3.97509e+06
