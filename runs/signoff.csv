name,figure,value
tmr_partition-base,bench_apb_max_wait,5
tmr_partition-base,bench_burst_per_cycle,1
tmr_partition-base,bench_collide_ready_gaps,101
tmr_partition-base,bench_collide_ready_holds,19
tmr_partition-base,bench_collide_ready_low_cycles,139
tmr_partition-base,bench_expiry_per_cycle,1
tmr_partition-base,bench_hog_backlog_ready_gaps,217
tmr_partition-base,bench_hog_backlog_ready_holds,28
tmr_partition-base,bench_hog_ready_gaps,5
tmr_partition-base,bench_hog_ready_holds,2
tmr_partition-base,bench_one_partition_per_cycle,1
tmr_partition-base,bench_rearm_per_cycle,1
tmr_partition-base,bench_spread_ready_low_cycles,0
tmr_partition-base,bench_sweep_cycles,64
tmr_partition-base,bench_worst_wait_ticks,475
tmr_partition-base,cell_area_um2,3100.5
tmr_partition-base,core_area_um2,13312.1
tmr_partition-base,die_area_um2,13424
tmr_partition-base,excepted_endpoints,0
tmr_partition-base,exceptions,1
tmr_partition-base,hold_slack_ns,0.006144
tmr_partition-base,period_ns,0.9412
tmr_partition-base,power_mw,31.1131
tmr_partition-base,setup_slack_ns,0.009997
tmr_partition-base,synth_cells,23810
tmr_partition-base,timed_endpoints,15556
tmr_partition-base,wire_length_um,162131
tmr_partition-warn,bench_apb_max_wait,5
tmr_partition-warn,bench_burst_per_cycle,1
tmr_partition-warn,bench_collide_ready_gaps,101
tmr_partition-warn,bench_collide_ready_holds,19
tmr_partition-warn,bench_collide_ready_low_cycles,139
tmr_partition-warn,bench_expiry_per_cycle,1
tmr_partition-warn,bench_hog_backlog_ready_gaps,217
tmr_partition-warn,bench_hog_backlog_ready_holds,28
tmr_partition-warn,bench_hog_ready_gaps,5
tmr_partition-warn,bench_hog_ready_holds,2
tmr_partition-warn,bench_one_partition_per_cycle,1
tmr_partition-warn,bench_rearm_per_cycle,1
tmr_partition-warn,bench_row_of_three_warnings,1
tmr_partition-warn,bench_spread_ready_low_cycles,0
tmr_partition-warn,bench_sweep_cycles,64
tmr_partition-warn,bench_warn_probe_latency,108
tmr_partition-warn,bench_warning_share,0.374326
tmr_partition-warn,bench_warnings_skipped,1310
tmr_partition-warn,bench_window_run_warnings,3000
tmr_partition-warn,bench_worst_wait_ticks,475
tmr_partition-warn,cell_area_um2,3805.55
tmr_partition-warn,core_area_um2,13312.1
tmr_partition-warn,die_area_um2,13424
tmr_partition-warn,excepted_endpoints,0
tmr_partition-warn,exceptions,1
tmr_partition-warn,hold_slack_ns,0.006848
tmr_partition-warn,period_ns,0.9412
tmr_partition-warn,power_mw,31.8219
tmr_partition-warn,setup_slack_ns,0.002474
tmr_partition-warn,synth_cells,26386
tmr_partition-warn,timed_endpoints,16856
tmr_partition-warn,warn_cells_added,3296
tmr_partition-warn,wire_length_um,256460
tmr_store-base,bench_apb_max_wait,5
tmr_store-base,bench_burst_per_cycle,1
tmr_store-base,bench_collide_ready_gaps,101
tmr_store-base,bench_collide_ready_holds,19
tmr_store-base,bench_collide_ready_low_cycles,139
tmr_store-base,bench_expiry_per_cycle,1
tmr_store-base,bench_hog_backlog_ready_gaps,217
tmr_store-base,bench_hog_backlog_ready_holds,28
tmr_store-base,bench_hog_ready_gaps,5
tmr_store-base,bench_hog_ready_holds,2
tmr_store-base,bench_one_partition_per_cycle,1
tmr_store-base,bench_rearm_per_cycle,1
tmr_store-base,bench_spread_ready_low_cycles,0
tmr_store-base,bench_sweep_cycles,64
tmr_store-base,bench_worst_wait_ticks,475
tmr_store-base,cell_area_um2,3000.86
tmr_store-base,core_area_um2,154441
tmr_store-base,die_area_um2,156250
tmr_store-base,excepted_endpoints,312
tmr_store-base,exceptions,18
tmr_store-base,hold_slack_ns,0.001902
tmr_store-base,max_delays_ns,0.94
tmr_store-base,multicycles,11
tmr_store-base,period_ns,0.9412
tmr_store-base,power_mw,266.584
tmr_store-base,setup_slack_ns,0
tmr_store-base,synth_cells,11861
tmr_store-base,timed_endpoints,18190
tmr_store-base,wire_length_um,464118
tmr_store-warn,bench_apb_max_wait,5
tmr_store-warn,bench_burst_per_cycle,1
tmr_store-warn,bench_collide_ready_gaps,101
tmr_store-warn,bench_collide_ready_holds,19
tmr_store-warn,bench_collide_ready_low_cycles,139
tmr_store-warn,bench_expiry_per_cycle,1
tmr_store-warn,bench_hog_backlog_ready_gaps,217
tmr_store-warn,bench_hog_backlog_ready_holds,28
tmr_store-warn,bench_hog_ready_gaps,5
tmr_store-warn,bench_hog_ready_holds,2
tmr_store-warn,bench_one_partition_per_cycle,1
tmr_store-warn,bench_rearm_per_cycle,1
tmr_store-warn,bench_row_of_three_warnings,1
tmr_store-warn,bench_spread_ready_low_cycles,0
tmr_store-warn,bench_sweep_cycles,64
tmr_store-warn,bench_warn_probe_latency,108
tmr_store-warn,bench_warnings_skipped,1310
tmr_store-warn,bench_window_run_warnings,3000
tmr_store-warn,bench_worst_wait_ticks,475
tmr_store-warn,cell_area_um2,3152.8
tmr_store-warn,core_area_um2,154441
tmr_store-warn,die_area_um2,156250
tmr_store-warn,excepted_endpoints,312
tmr_store-warn,exceptions,18
tmr_store-warn,hold_slack_ns,0.00363
tmr_store-warn,max_delays_ns,0.94
tmr_store-warn,multicycles,11
tmr_store-warn,period_ns,0.9412
tmr_store-warn,power_mw,273.35
tmr_store-warn,setup_slack_ns,0
tmr_store-warn,synth_cells,12955
tmr_store-warn,timed_endpoints,20142
tmr_store-warn,warn_cells_added,1034
tmr_store-warn,wire_length_um,519850
