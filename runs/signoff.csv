name,figure,value
tugela_fb,bench_beam_latency_idle_max,7
tugela_fb,bench_pulses_per_kcycle,1000
tugela_fb,bench_traffic_end_ns,1.16417e+06
tugela_fb,bench_traffic_start_ns,1.04129e+06
tugela_fb,cell_area_um2,1.35264e+06
tugela_fb,core_area_um2,5.16801e+06
tugela_fb,die_area_um2,5.30647e+06
tugela_fb,excepted_endpoints,908
tugela_fb,exceptions,10
tugela_fb,hold_slack_ns,0.071338
tugela_fb,max_delays_ns,13.333
tugela_fb,period_ns,8.333
tugela_fb,power_mw,35.9427
tugela_fb,setup_slack_ns,0.604726
tugela_fb,synth_cells,46524
tugela_fb,timed_endpoints,59127
tugela_fb,wire_length_um,4.00608e+06
