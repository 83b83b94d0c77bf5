name,figure,value
dpd_band,bench_latency_cycles,15
dpd_band,bench_latency_spread_cycles,0
dpd_band,bench_throughput_pct,100
dpd_band,cell_area_um2,266426
dpd_band,core_area_um2,840289
dpd_band,die_area_um2,868992
dpd_band,excepted_endpoints,0
dpd_band,exceptions,2
dpd_band,hold_slack_ns,0.061055
dpd_band,period_ns,7.5
dpd_band,power_mw,36.3839
dpd_band,setup_slack_ns,0.628169
dpd_band,synth_cells,16852
dpd_band,timed_endpoints,9644
dpd_band,wire_length_um,791875
thornback_dpd,bench_coefficient_ack_cycles_max,11
thornback_dpd,bench_latency_cycles,15
thornback_dpd,bench_latency_spread_cycles,0
thornback_dpd,bench_register_ack_cycles_max,5
thornback_dpd,bench_throughput_pct,100
thornback_dpd,cell_area_um2,373462
thornback_dpd,core_area_um2,4.20084e+06
thornback_dpd,die_area_um2,4.29476e+06
thornback_dpd,excepted_endpoints,282
thornback_dpd,exceptions,28
thornback_dpd,hold_slack_ns,0.074358
thornback_dpd,max_delays_ns,27.5
thornback_dpd,period_ns,7.5
thornback_dpd,power_mw,171.267
thornback_dpd,setup_slack_ns,0.391253
thornback_dpd,synth_cells,16606
thornback_dpd,timed_endpoints,16365
thornback_dpd,wire_length_um,1.86719e+06
