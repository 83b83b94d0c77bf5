name,figure,value
dpd_band,bench_latency_cycles,15
dpd_band,bench_latency_spread_cycles,0
dpd_band,bench_throughput_pct,100
dpd_band,cell_area_um2,266296
dpd_band,core_area_um2,840289
dpd_band,die_area_um2,868992
dpd_band,excepted_endpoints,0
dpd_band,exceptions,1
dpd_band,hold_slack_ns,0.084163
dpd_band,period_ns,6.666
dpd_band,power_mw,40.7719
dpd_band,setup_slack_ns,0.242001
dpd_band,synth_cells,17086
dpd_band,timed_endpoints,11138
dpd_band,wire_length_um,788226
thornback_dpd,bench_coefficient_ack_cycles_max,11
thornback_dpd,bench_latency_cycles,15
thornback_dpd,bench_latency_spread_cycles,0
thornback_dpd,bench_register_ack_cycles_max,4
thornback_dpd,bench_throughput_pct,100
thornback_dpd,cell_area_um2,362936
thornback_dpd,core_area_um2,4.20084e+06
thornback_dpd,die_area_um2,4.29476e+06
thornback_dpd,excepted_endpoints,506
thornback_dpd,exceptions,27
thornback_dpd,hold_slack_ns,0.070447
thornback_dpd,max_delays_ns,26.666
thornback_dpd,period_ns,6.666
thornback_dpd,power_mw,191.337
thornback_dpd,setup_slack_ns,0.492101
thornback_dpd,synth_cells,16414
thornback_dpd,timed_endpoints,19322
thornback_dpd,wire_length_um,1.54692e+06
