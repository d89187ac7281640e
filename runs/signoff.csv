name,figure,value
kolyma_dba,bench_map_cycles,1823
kolyma_dba,bench_workload_end_ns,803117
kolyma_dba,bench_workload_start_ns,739212
kolyma_dba,cell_area_um2,1.92311e+06
kolyma_dba,core_area_um2,5.19199e+06
kolyma_dba,die_area_um2,5.19199e+06
kolyma_dba,excepted_endpoints,2066
kolyma_dba,exceptions,19
kolyma_dba,hold_slack_ns,0.067525
kolyma_dba,max_delays_ns,58
kolyma_dba,period_ns,8
kolyma_dba,power_mw,184.808
kolyma_dba,setup_slack_ns,-0.068433
kolyma_dba,synth_cells,90135
kolyma_dba,timed_endpoints,176412
kolyma_dba,wire_length_um,9.31109e+06
