name,figure,value
partitioner,bench_copy_cycles_per_line,9.59
partitioner,bench_requests_per_cycle,2
partitioner,cell_area_um2,8360.58
partitioner,core_area_um2,24640.8
partitioner,die_area_um2,26053.1
partitioner,excepted_endpoints,340
partitioner,exceptions,10
partitioner,hold_slack_ns,0.006878
partitioner,max_delays_ns,0.909
partitioner,period_ns,1
partitioner,power_mw,83.7566
partitioner,setup_slack_ns,0.116786
partitioner,synth_cells,51349
partitioner,timed_endpoints,46852
partitioner,wire_length_um,459763
partitioner_fast,bench_copy_cycles_per_line,9.59
partitioner_fast,bench_requests_per_cycle,2
partitioner_fast,cell_area_um2,8360.58
partitioner_fast,core_area_um2,24640.8
partitioner_fast,die_area_um2,26053.1
partitioner_fast,excepted_endpoints,340
partitioner_fast,exceptions,10
partitioner_fast,hold_slack_ns,0.006878
partitioner_fast,max_delays_ns,0.909
partitioner_fast,period_ns,0.909
partitioner_fast,power_mw,91.7846
partitioner_fast,setup_slack_ns,0.028516
partitioner_fast,synth_cells,51349
partitioner_fast,timed_endpoints,46852
partitioner_fast,wire_length_um,459763
