name,figure,value
dmu,bench_apply_rate,4
dmu,bench_commit_clocks,73
dmu,bench_read_latency,5
dmu,bench_read_rate,16
dmu,cell_area_um2,6582.02
dmu,core_area_um2,27207.4
dmu,die_area_um2,28742.4
dmu,excepted_endpoints,5176
dmu,exceptions,7
dmu,hold_slack_ns,0.002354
dmu,max_delays_ns,12.829
dmu,period_ns,0.943
dmu,power_mw,161.669
dmu,setup_slack_ns,0.013359
dmu,synth_cells,41052
dmu,timed_endpoints,28708
dmu,wire_length_um,451046
dmu_coalesce,bench_apply_rate,4
dmu_coalesce,bench_commit_clocks,73
dmu_coalesce,bench_read_latency,5
dmu_coalesce,bench_read_rate,16
dmu_coalesce,cell_area_um2,6592.73
dmu_coalesce,core_area_um2,27207.4
dmu_coalesce,die_area_um2,28742.4
dmu_coalesce,eco_share_pct,0.370085
dmu_coalesce,excepted_endpoints,5180
dmu_coalesce,exceptions,7
dmu_coalesce,hold_slack_ns,0.0041
dmu_coalesce,max_delays_ns,12.829
dmu_coalesce,period_ns,0.943
dmu_coalesce,power_mw,161.697
dmu_coalesce,setup_slack_ns,0.000765
dmu_coalesce,synth_cells,41265
dmu_coalesce,timed_endpoints,28716
dmu_coalesce,wire_length_um,454176
dmu_fast,bench_apply_rate,4
dmu_fast,bench_commit_clocks,73
dmu_fast,bench_read_latency,5
dmu_fast,bench_read_rate,16
dmu_fast,cell_area_um2,6706.64
dmu_fast,core_area_um2,27207.4
dmu_fast,die_area_um2,28742.4
dmu_fast,excepted_endpoints,5180
dmu_fast,exceptions,7
dmu_fast,hold_slack_ns,-0.000444
dmu_fast,max_delays_ns,12.499
dmu_fast,period_ns,0.833
dmu_fast,power_mw,183.407
dmu_fast,setup_slack_ns,-0.019135
dmu_fast,synth_cells,41371
dmu_fast,timed_endpoints,28716
dmu_fast,wire_length_um,462098
dmu_mask_guard,bench_apply_rate,4
dmu_mask_guard,bench_commit_clocks,73
dmu_mask_guard,bench_read_latency,5
dmu_mask_guard,bench_read_rate,16
dmu_mask_guard,cell_area_um2,6592.73
dmu_mask_guard,core_area_um2,27207.4
dmu_mask_guard,die_area_um2,28742.4
dmu_mask_guard,eco_share_pct,0.370085
dmu_mask_guard,excepted_endpoints,5180
dmu_mask_guard,exceptions,7
dmu_mask_guard,hold_slack_ns,0.0041
dmu_mask_guard,max_delays_ns,12.829
dmu_mask_guard,period_ns,0.943
dmu_mask_guard,power_mw,161.697
dmu_mask_guard,setup_slack_ns,0.000773
dmu_mask_guard,synth_cells,41371
dmu_mask_guard,timed_endpoints,28716
dmu_mask_guard,wire_length_um,454363
dmu_overrun,bench_apply_rate,4
dmu_overrun,bench_commit_clocks,73
dmu_overrun,bench_read_latency,5
dmu_overrun,bench_read_rate,16
dmu_overrun,cell_area_um2,6583.32
dmu_overrun,core_area_um2,27207.4
dmu_overrun,die_area_um2,28742.4
dmu_overrun,eco_share_pct,0.0436618
dmu_overrun,excepted_endpoints,5180
dmu_overrun,exceptions,7
dmu_overrun,hold_slack_ns,0.0041
dmu_overrun,max_delays_ns,12.829
dmu_overrun,period_ns,0.943
dmu_overrun,power_mw,161.672
dmu_overrun,setup_slack_ns,0.002429
dmu_overrun,synth_cells,41013
dmu_overrun,timed_endpoints,28716
dmu_overrun,wire_length_um,451456
