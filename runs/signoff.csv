name,figure,value
sma_lane,bench_drain_groups_per_cycle,1
sma_lane,bench_mbist_cycles,1403
sma_lane,bench_rows_per_cycle,8
sma_lane,bench_rows_per_cycle_after_collision,8
sma_lane,bench_rows_per_cycle_after_drain,8
sma_lane,bench_rows_per_cycle_after_two_collisions,8
sma_lane,cell_area_um2,3450.95
sma_lane,core_area_um2,8333.69
sma_lane,die_area_um2,8479.26
sma_lane,excepted_endpoints,76
sma_lane,exceptions,13
sma_lane,hold_slack_ns,0.005141
sma_lane,max_delays_ns,0.937
sma_lane,period_ns,0.937
sma_lane,power_mw,51.7301
sma_lane,setup_slack_ns,0.016667
sma_lane,synth_cells,19529
sma_lane,timed_endpoints,26085
sma_lane,wire_length_um,149994
sma_top,bench_drain_groups_per_cycle,1
sma_top,bench_mbist_cycles,1403
sma_top,bench_rows_per_cycle,8
sma_top,bench_rows_per_cycle_after_collision,8
sma_top,bench_rows_per_cycle_after_drain,8
sma_top,bench_rows_per_cycle_after_two_collisions,8
sma_top,cell_area_um2,8274.06
sma_top,core_area_um2,84024
sma_top,die_area_um2,85363
sma_top,excepted_endpoints,972
sma_top,exceptions,19
sma_top,hold_slack_ns,-0.009944
sma_top,max_delays_ns,0.937
sma_top,period_ns,0.937
sma_top,power_mw,438.443
sma_top,setup_slack_ns,-0.103974
sma_top,synth_cells,36700
sma_top,timed_endpoints,64194
sma_top,wire_length_um,1.039e+06
