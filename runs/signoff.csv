name,figure,value
marshwort_dpd,bench_error_power_first,2567
marshwort_dpd,bench_error_power_last,89
marshwort_dpd,bench_latency_cycles,7
marshwort_dpd,bench_tx_samples_per_kcycle,1000
marshwort_dpd,cell_area_um2,808631
marshwort_dpd,core_area_um2,5.15916e+06
marshwort_dpd,die_area_um2,5.25767e+06
marshwort_dpd,excepted_endpoints,474
marshwort_dpd,exceptions,13
marshwort_dpd,hold_slack_ns,0.118995
marshwort_dpd,max_delays_ns,12
marshwort_dpd,period_ns,13.333
marshwort_dpd,power_mw,118.453
marshwort_dpd,setup_slack_ns,1.35992
marshwort_dpd,synth_cells,58216
marshwort_dpd,timed_endpoints,58704
marshwort_dpd,wire_length_um,4.87979e+06
marshwort_dpd_eco,bench_error_power_first,2567
marshwort_dpd_eco,bench_error_power_last,89
marshwort_dpd_eco,bench_latency_cycles,7
marshwort_dpd_eco,bench_tx_samples_per_kcycle,1000
marshwort_dpd_eco,cell_area_um2,811064
marshwort_dpd_eco,core_area_um2,5.15916e+06
marshwort_dpd_eco,die_area_um2,5.25767e+06
marshwort_dpd_eco,eco_instances,289
marshwort_dpd_eco,excepted_endpoints,474
marshwort_dpd_eco,exceptions,13
marshwort_dpd_eco,hold_slack_ns,0.11924
marshwort_dpd_eco,max_delays_ns,12
marshwort_dpd_eco,period_ns,13.333
marshwort_dpd_eco,power_mw,118.568
marshwort_dpd_eco,setup_slack_ns,0.540991
marshwort_dpd_eco,synth_cells,79582
marshwort_dpd_eco,timed_endpoints,58879
marshwort_dpd_eco,wire_length_um,4.94384e+06
