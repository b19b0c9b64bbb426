name,figure,value
dmu,bench_apply_rate,4
dmu,bench_commit_clocks,73
dmu,bench_read_latency,5
dmu,bench_read_rate,16
dmu,cell_area_um2,6582.61
dmu,core_area_um2,27207.4
dmu,die_area_um2,28742.4
dmu,excepted_endpoints,5176
dmu,exceptions,7
dmu,hold_slack_ns,0.000937
dmu,max_delays_ns,12.829
dmu,period_ns,0.943
dmu,power_mw,161.636
dmu,setup_slack_ns,0.01339
dmu,synth_cells,41052
dmu,timed_endpoints,28708
dmu,wire_length_um,451099
