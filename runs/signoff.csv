name,figure,value
rfe,bench_cycles,94513
rfe,bench_span_rate_idle_permille,1000
rfe,bench_span_rate_permille,750
rfe,cell_area_um2,677936
rfe,core_area_um2,3.68852e+06
rfe,die_area_um2,3.77466e+06
rfe,excepted_endpoints,1596
rfe,exceptions,10
rfe,hold_slack_ns,0.038561
rfe,max_delays_ns,8.68
rfe,period_ns,8.68
rfe,power_mw,43.1671
rfe,setup_slack_ns,0.185252
rfe,synth_cells,36582
rfe,timed_endpoints,22172
rfe,wire_length_um,2.35374e+06
