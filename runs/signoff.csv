name,figure,value
kolyma_dba,bench_grants_per_burst,2.79
kolyma_dba,bench_map_cycles,1844
kolyma_dba,bench_workload_end_ns,803573
kolyma_dba,bench_workload_start_ns,739212
kolyma_dba,cell_area_um2,1.94158e+06
kolyma_dba,core_area_um2,5.24041e+06
kolyma_dba,die_area_um2,5.26239e+06
kolyma_dba,excepted_endpoints,2690
kolyma_dba,exceptions,19
kolyma_dba,hold_slack_ns,0.074028
kolyma_dba,max_delays_ns,58
kolyma_dba,period_ns,8
kolyma_dba,power_mw,160.811
kolyma_dba,setup_slack_ns,0.206072
kolyma_dba,synth_cells,89919
kolyma_dba,timed_endpoints,180872
kolyma_dba,wire_length_um,9.27857e+06
kolyma_dba-eco,bench_follow_on_bursts,56
kolyma_dba-eco,bench_follow_on_bursts_most,8
kolyma_dba-eco,bench_follow_on_decided_cycles,619
kolyma_dba-eco,bench_follow_on_empty_cycles_tenant0,630
kolyma_dba-eco,bench_follow_on_empty_cycles_tenant1,631
kolyma_dba-eco,bench_follow_on_empty_cycles_tenant2,632
kolyma_dba-eco,bench_follow_on_empty_cycles_tenant3,632
kolyma_dba-eco,bench_follow_on_empty_cycles_tenant4,632
kolyma_dba-eco,bench_follow_on_empty_cycles_tenant5,632
kolyma_dba-eco,bench_follow_on_empty_cycles_tenant6,632
kolyma_dba-eco,bench_grants_per_burst,2.79
kolyma_dba-eco,bench_idle_after_run_cycles_limit4,644
kolyma_dba-eco,bench_idle_after_run_cycles_limit8,644
kolyma_dba-eco,bench_idle_inside_run_bursts,56
kolyma_dba-eco,bench_idle_inside_run_bursts_removed,56
kolyma_dba-eco,bench_map_cycles,1844
kolyma_dba-eco,bench_refill_map_cycles_limit4,1829
kolyma_dba-eco,bench_refill_map_cycles_limit8,1828
kolyma_dba-eco,bench_workload_end_ns,803573
kolyma_dba-eco,bench_workload_start_ns,739212
kolyma_dba-eco,cell_area_um2,1.96334e+06
kolyma_dba-eco,core_area_um2,5.24041e+06
kolyma_dba-eco,die_area_um2,5.26239e+06
kolyma_dba-eco,excepted_endpoints,2698
kolyma_dba-eco,exceptions,19
kolyma_dba-eco,hold_slack_ns,0.074031
kolyma_dba-eco,max_delays_ns,58
kolyma_dba-eco,period_ns,8
kolyma_dba-eco,power_mw,161.674
kolyma_dba-eco,refill_map_cycles_ratio,0.999453
kolyma_dba-eco,setup_slack_ns,0.139639
kolyma_dba-eco,synth_cells,90253
kolyma_dba-eco,timed_endpoints,181151
kolyma_dba-eco,wire_length_um,9.72421e+06
kolyma_dba-fix,bench_busy_run_map_cycles,696
kolyma_dba-fix,bench_busy_run_splits,0
kolyma_dba-fix,bench_follow_on_bursts,56
kolyma_dba-fix,bench_follow_on_bursts_most,8
kolyma_dba-fix,bench_grants_per_burst,2.79
kolyma_dba-fix,bench_held_stream_read_busy,1
kolyma_dba-fix,bench_idle_after_run_cycles_limit4,644
kolyma_dba-fix,bench_idle_after_run_cycles_limit8,644
kolyma_dba-fix,bench_idle_inside_run_bursts,56
kolyma_dba-fix,bench_idle_inside_run_bursts_removed,56
kolyma_dba-fix,bench_map_cycles,1844
kolyma_dba-fix,bench_refill_map_cycles_limit4,1831
kolyma_dba-fix,bench_refill_map_cycles_limit8,1832
kolyma_dba-fix,bench_rejected_inside_cycles_limit255,695
kolyma_dba-fix,bench_rejected_inside_cycles_limit4,639
kolyma_dba-fix,bench_rejected_runs_cycles_limit255,639
kolyma_dba-fix,bench_rejected_runs_cycles_limit4,639
kolyma_dba-fix,bench_rejection_credit_left_grants_after,0
kolyma_dba-fix,bench_w1_cycles_limit16,1923
kolyma_dba-fix,bench_w1_cycles_limit4,1866
kolyma_dba-fix,bench_w2_cycles_limit4,609
kolyma_dba-fix,bench_w2_cycles_limit8,609
kolyma_dba-fix,bench_w4_bursts_idle_after5,56
kolyma_dba-fix,bench_w4_bursts_idle_after6,56
kolyma_dba-fix,bench_w4_bursts_idle_after7,56
kolyma_dba-fix,bench_w4_bursts_no_idle,56
kolyma_dba-fix,bench_w4_bursts_three_idle_after4,56
kolyma_dba-fix,bench_wait_map_after_rejections_cycles,895
kolyma_dba-fix,bench_workload_end_ns,803573
kolyma_dba-fix,bench_workload_start_ns,739212
kolyma_dba-fix,bench_worst_wait_map_bursts,55
kolyma_dba-fix,bench_worst_wait_map_cycles,895
kolyma_dba-fix,busy_run_splits,0
kolyma_dba-fix,cell_area_um2,1.98738e+06
kolyma_dba-fix,core_area_um2,5.24041e+06
kolyma_dba-fix,die_area_um2,5.26239e+06
kolyma_dba-fix,excepted_endpoints,2694
kolyma_dba-fix,exceptions,19
kolyma_dba-fix,hold_slack_ns,0.046288
kolyma_dba-fix,max_delays_ns,58
kolyma_dba-fix,period_ns,8
kolyma_dba-fix,power_mw,163.295
kolyma_dba-fix,refill_map_cycles_ratio,1.00055
kolyma_dba-fix,setup_slack_ns,0.057479
kolyma_dba-fix,synth_cells,91277
kolyma_dba-fix,timed_endpoints,181398
kolyma_dba-fix,w1_cycles_ratio,1.03055
kolyma_dba-fix,w2_cycles_ratio,1
kolyma_dba-fix,w4_idle_after5_bursts_ratio,1
kolyma_dba-fix,w4_idle_after6_bursts_ratio,1
kolyma_dba-fix,w4_idle_after7_bursts_ratio,1
kolyma_dba-fix,w4_three_idle_after4_bursts_ratio,1
kolyma_dba-fix,wire_length_um,9.80116e+06
kolyma_dba-fix,worst_wait_map_cycles,895
kolyma_dba-idle,bench_busy_run_map_cycles,692
kolyma_dba-idle,bench_busy_run_splits,0
kolyma_dba-idle,bench_follow_on_bursts,56
kolyma_dba-idle,bench_follow_on_bursts_most,8
kolyma_dba-idle,bench_grants_per_burst,2.79
kolyma_dba-idle,bench_held_stream_read_busy,1
kolyma_dba-idle,bench_idle_after_run_cycles_limit4,644
kolyma_dba-idle,bench_idle_after_run_cycles_limit8,644
kolyma_dba-idle,bench_idle_inside_run_bursts,56
kolyma_dba-idle,bench_idle_inside_run_bursts_removed,56
kolyma_dba-idle,bench_idle_run_map_cycles,806
kolyma_dba-idle,bench_idle_run_splits,0
kolyma_dba-idle,bench_map_cycles,1844
kolyma_dba-idle,bench_refill_map_cycles_limit4,1831
kolyma_dba-idle,bench_refill_map_cycles_limit8,1832
kolyma_dba-idle,bench_rejected_inside_cycles_limit255,695
kolyma_dba-idle,bench_rejected_inside_cycles_limit4,639
kolyma_dba-idle,bench_rejected_runs_cycles_limit255,639
kolyma_dba-idle,bench_rejected_runs_cycles_limit4,639
kolyma_dba-idle,bench_rejection_credit_left_grants_after,0
kolyma_dba-idle,bench_w1_cycles_limit16,1923
kolyma_dba-idle,bench_w1_cycles_limit4,1866
kolyma_dba-idle,bench_w2_cycles_limit4,609
kolyma_dba-idle,bench_w2_cycles_limit8,609
kolyma_dba-idle,bench_w4_bursts_idle_after5,56
kolyma_dba-idle,bench_w4_bursts_idle_after6,56
kolyma_dba-idle,bench_w4_bursts_idle_after7,56
kolyma_dba-idle,bench_w4_bursts_no_idle,56
kolyma_dba-idle,bench_w4_bursts_three_idle_after4,56
kolyma_dba-idle,bench_wait_map_after_rejections_cycles,895
kolyma_dba-idle,bench_workload_end_ns,803573
kolyma_dba-idle,bench_workload_start_ns,739212
kolyma_dba-idle,bench_worst_wait_map_bursts,55
kolyma_dba-idle,bench_worst_wait_map_cycles,895
kolyma_dba-idle,busy_run_splits,0
kolyma_dba-idle,cell_area_um2,1.98889e+06
kolyma_dba-idle,core_area_um2,5.24041e+06
kolyma_dba-idle,die_area_um2,5.26239e+06
kolyma_dba-idle,excepted_endpoints,2694
kolyma_dba-idle,exceptions,19
kolyma_dba-idle,hold_slack_ns,0.045153
kolyma_dba-idle,idle_run_splits,0
kolyma_dba-idle,max_delays_ns,58
kolyma_dba-idle,period_ns,8
kolyma_dba-idle,power_mw,163.408
kolyma_dba-idle,refill_map_cycles_ratio,1.00055
kolyma_dba-idle,setup_slack_ns,0.052283
kolyma_dba-idle,synth_cells,90828
kolyma_dba-idle,timed_endpoints,181538
kolyma_dba-idle,w1_cycles_ratio,1.03055
kolyma_dba-idle,w2_cycles_ratio,1
kolyma_dba-idle,w4_idle_after5_bursts_ratio,1
kolyma_dba-idle,w4_idle_after6_bursts_ratio,1
kolyma_dba-idle,w4_idle_after7_bursts_ratio,1
kolyma_dba-idle,w4_three_idle_after4_bursts_ratio,1
kolyma_dba-idle,wire_length_um,9.83294e+06
kolyma_dba-idle,worst_wait_map_cycles,895
kolyma_dba-integration,bench_follow_on_bursts,56
kolyma_dba-integration,bench_follow_on_bursts_most,8
kolyma_dba-integration,bench_follow_on_decided_cycles,619
kolyma_dba-integration,bench_follow_on_empty_cycles_tenant0,630
kolyma_dba-integration,bench_follow_on_empty_cycles_tenant1,631
kolyma_dba-integration,bench_follow_on_empty_cycles_tenant2,632
kolyma_dba-integration,bench_follow_on_empty_cycles_tenant3,632
kolyma_dba-integration,bench_follow_on_empty_cycles_tenant4,632
kolyma_dba-integration,bench_follow_on_empty_cycles_tenant5,632
kolyma_dba-integration,bench_follow_on_empty_cycles_tenant6,632
kolyma_dba-integration,bench_grants_per_burst,2.79
kolyma_dba-integration,bench_idle_after_run_cycles_limit4,644
kolyma_dba-integration,bench_idle_after_run_cycles_limit8,644
kolyma_dba-integration,bench_idle_inside_run_bursts,56
kolyma_dba-integration,bench_idle_inside_run_bursts_removed,56
kolyma_dba-integration,bench_map_cycles,1844
kolyma_dba-integration,bench_refill_map_cycles_limit4,1829
kolyma_dba-integration,bench_refill_map_cycles_limit8,1828
kolyma_dba-integration,bench_workload_end_ns,803573
kolyma_dba-integration,bench_workload_start_ns,739212
kolyma_dba-integration,cell_area_um2,1.96334e+06
kolyma_dba-integration,core_area_um2,5.24041e+06
kolyma_dba-integration,die_area_um2,5.26239e+06
kolyma_dba-integration,excepted_endpoints,2698
kolyma_dba-integration,exceptions,19
kolyma_dba-integration,hold_slack_ns,0.074026
kolyma_dba-integration,max_delays_ns,58
kolyma_dba-integration,period_ns,8
kolyma_dba-integration,power_mw,161.687
kolyma_dba-integration,refill_map_cycles_ratio,0.999453
kolyma_dba-integration,setup_slack_ns,0.139648
kolyma_dba-integration,synth_cells,90253
kolyma_dba-integration,timed_endpoints,181151
kolyma_dba-integration,wire_length_um,9.72775e+06
kolyma_dba-refill,bench_follow_on_bursts,56
kolyma_dba-refill,bench_follow_on_bursts_most,8
kolyma_dba-refill,bench_grants_per_burst,2.79
kolyma_dba-refill,bench_held_stream_read_busy,1
kolyma_dba-refill,bench_idle_after_run_cycles_limit4,644
kolyma_dba-refill,bench_idle_after_run_cycles_limit8,644
kolyma_dba-refill,bench_idle_inside_run_bursts,56
kolyma_dba-refill,bench_idle_inside_run_bursts_removed,56
kolyma_dba-refill,bench_map_cycles,1844
kolyma_dba-refill,bench_refill_map_cycles_limit4,1829
kolyma_dba-refill,bench_refill_map_cycles_limit8,1828
kolyma_dba-refill,bench_rejected_inside_cycles_limit255,715
kolyma_dba-refill,bench_rejected_inside_cycles_limit4,639
kolyma_dba-refill,bench_rejected_runs_cycles_limit255,639
kolyma_dba-refill,bench_rejected_runs_cycles_limit4,639
kolyma_dba-refill,bench_rejection_credit_left_grants_after,0
kolyma_dba-refill,bench_w1_cycles_limit16,1949
kolyma_dba-refill,bench_w1_cycles_limit4,1863
kolyma_dba-refill,bench_w2_cycles_limit4,609
kolyma_dba-refill,bench_w2_cycles_limit8,609
kolyma_dba-refill,bench_w4_bursts_idle_after5,56
kolyma_dba-refill,bench_w4_bursts_idle_after6,56
kolyma_dba-refill,bench_w4_bursts_idle_after7,56
kolyma_dba-refill,bench_w4_bursts_no_idle,56
kolyma_dba-refill,bench_w4_bursts_three_idle_after4,56
kolyma_dba-refill,bench_wait_map_after_rejections_cycles,972
kolyma_dba-refill,bench_workload_end_ns,803573
kolyma_dba-refill,bench_workload_start_ns,739212
kolyma_dba-refill,bench_worst_wait_map_bursts,42
kolyma_dba-refill,bench_worst_wait_map_cycles,972
kolyma_dba-refill,cell_area_um2,1.97656e+06
kolyma_dba-refill,core_area_um2,5.24041e+06
kolyma_dba-refill,die_area_um2,5.26239e+06
kolyma_dba-refill,excepted_endpoints,2698
kolyma_dba-refill,exceptions,19
kolyma_dba-refill,hold_slack_ns,0.048335
kolyma_dba-refill,max_delays_ns,58
kolyma_dba-refill,period_ns,8
kolyma_dba-refill,power_mw,162.778
kolyma_dba-refill,refill_map_cycles_ratio,0.999453
kolyma_dba-refill,setup_slack_ns,0.105705
kolyma_dba-refill,synth_cells,90377
kolyma_dba-refill,timed_endpoints,181221
kolyma_dba-refill,w1_cycles_ratio,1.04616
kolyma_dba-refill,w2_cycles_ratio,1
kolyma_dba-refill,w4_idle_after5_bursts_ratio,1
kolyma_dba-refill,w4_idle_after6_bursts_ratio,1
kolyma_dba-refill,w4_idle_after7_bursts_ratio,1
kolyma_dba-refill,w4_three_idle_after4_bursts_ratio,1
kolyma_dba-refill,wire_length_um,9.85552e+06
kolyma_dba-refill,worst_wait_map_cycles,972
