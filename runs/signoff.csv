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
