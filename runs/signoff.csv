name,figure,value
gorse_eq,bench_burst_interval_cycles,1700
gorse_eq,bench_latency_cycles,3200
gorse_eq,cell_area_um2,1.85334e+06
gorse_eq,core_area_um2,4.41312e+06
gorse_eq,die_area_um2,4.51091e+06
gorse_eq,excepted_endpoints,7038
gorse_eq,exceptions,15
gorse_eq,hold_slack_ns,0.053673
gorse_eq,max_delays_ns,87.009
gorse_eq,period_ns,8.547
gorse_eq,power_mw,28.8839
gorse_eq,setup_slack_ns,0.105912
gorse_eq,synth_cells,87313
gorse_eq,timed_endpoints,99876
gorse_eq,wire_length_um,5.71582e+06
gorse_eq_b,bench_burst_interval_cycles,1700
gorse_eq_b,bench_latency_cycles,3200
gorse_eq_b,cell_area_um2,1.85361e+06
gorse_eq_b,core_area_um2,4.41312e+06
gorse_eq_b,die_area_um2,4.51091e+06
gorse_eq_b,eco_changed_pct,0.0170586
gorse_eq_b,excepted_endpoints,7038
gorse_eq_b,exceptions,15
gorse_eq_b,hold_slack_ns,0.033609
gorse_eq_b,max_delays_ns,87.009
gorse_eq_b,period_ns,8.547
gorse_eq_b,power_mw,28.8826
gorse_eq_b,setup_slack_ns,0.105313
gorse_eq_b,synth_cells,87313
gorse_eq_b,timed_endpoints,99876
gorse_eq_b,wire_length_um,5.71675e+06
