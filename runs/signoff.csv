name,figure,value
dpd_band,bench_latency_cycles,15
dpd_band,bench_latency_spread_cycles,0
dpd_band,bench_throughput_pct,100
dpd_band,cell_area_um2,265421
dpd_band,core_area_um2,840289
dpd_band,die_area_um2,868992
dpd_band,excepted_endpoints,0
dpd_band,exceptions,2
dpd_band,hold_slack_ns,0.041542
dpd_band,period_ns,7.5
dpd_band,power_mw,35.9562
dpd_band,setup_slack_ns,0.557231
dpd_band,synth_cells,16852
dpd_band,timed_endpoints,9646
dpd_band,wire_length_um,781981
thornback_dpd,bench_coefficient_ack_cycles_max,11
thornback_dpd,bench_latency_cycles,15
thornback_dpd,bench_latency_spread_cycles,0
thornback_dpd,bench_register_ack_cycles_max,5
thornback_dpd,bench_throughput_pct,100
thornback_dpd,cell_area_um2,359596
thornback_dpd,core_area_um2,4.20084e+06
thornback_dpd,die_area_um2,4.29476e+06
thornback_dpd,excepted_endpoints,282
thornback_dpd,exceptions,28
thornback_dpd,hold_slack_ns,0.073141
thornback_dpd,max_delays_ns,27.5
thornback_dpd,period_ns,7.5
thornback_dpd,power_mw,166.361
thornback_dpd,setup_slack_ns,0.38365
thornback_dpd,synth_cells,16471
thornback_dpd,timed_endpoints,16366
thornback_dpd,wire_length_um,1.87489e+06
thornback_dpd_eco,bench_coefficient_ack_cycles_max,11
thornback_dpd_eco,bench_latency_cycles,15
thornback_dpd_eco,bench_latency_spread_cycles,0
thornback_dpd_eco,bench_register_ack_cycles_max,5
thornback_dpd_eco,bench_throughput_pct,100
thornback_dpd_eco,cell_area_um2,359596
thornback_dpd_eco,core_area_um2,4.20084e+06
thornback_dpd_eco,die_area_um2,4.29476e+06
thornback_dpd_eco,excepted_endpoints,282
thornback_dpd_eco,exceptions,28
thornback_dpd_eco,hold_slack_ns,0.073141
thornback_dpd_eco,max_delays_ns,27.5
thornback_dpd_eco,period_ns,7.5
thornback_dpd_eco,power_mw,166.364
thornback_dpd_eco,setup_slack_ns,0.382452
thornback_dpd_eco,synth_cells,16442
thornback_dpd_eco,timed_endpoints,16366
thornback_dpd_eco,wire_length_um,1.87706e+06
