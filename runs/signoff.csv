name,figure,value
rfe,bench_cycles,32223
rfe,bench_span_rate_idle_permille,1000
rfe,bench_span_rate_permille,750
rfe,cell_area_um2,599775
rfe,core_area_um2,3.68852e+06
rfe,die_area_um2,3.77466e+06
rfe,excepted_endpoints,2644
rfe,exceptions,10
rfe,hold_slack_ns,0.007254
rfe,max_delays_ns,8.68
rfe,period_ns,8.68
rfe,power_mw,39.0073
rfe,setup_slack_ns,0.174013
rfe,synth_cells,35383
rfe,timed_endpoints,22178
rfe,wire_length_um,2.32306e+06
rfe_eco,bench_cycles,32223
rfe_eco,bench_span_rate_idle_permille,1000
rfe_eco,bench_span_rate_permille,750
rfe_eco,cell_area_um2,624437
rfe_eco,core_area_um2,3.68852e+06
rfe_eco,die_area_um2,3.77466e+06
rfe_eco,excepted_endpoints,2644
rfe_eco,exceptions,10
rfe_eco,hold_slack_ns,0.041974
rfe_eco,max_delays_ns,8.68
rfe_eco,period_ns,8.68
rfe_eco,power_mw,40.0053
rfe_eco,setup_slack_ns,0.61947
rfe_eco,synth_cells,35383
rfe_eco,timed_endpoints,22178
rfe_eco,wire_length_um,2.33927e+06
