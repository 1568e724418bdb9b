name,figure,value
partitioner,bench_copy_cycles_per_line,9.59
partitioner,bench_requests_per_cycle,2
partitioner,cell_area_um2,8412.54
partitioner,core_area_um2,24640.8
partitioner,die_area_um2,26053.1
partitioner,excepted_endpoints,340
partitioner,exceptions,10
partitioner,hold_slack_ns,0.009902
partitioner,max_delays_ns,0.909
partitioner,period_ns,1
partitioner,power_mw,83.6063
partitioner,setup_slack_ns,0.101324
partitioner,synth_cells,52132
partitioner,timed_endpoints,46860
partitioner,wire_length_um,465356
partitioner_fast,bench_copy_cycles_per_line,9.59
partitioner_fast,bench_requests_per_cycle,2
partitioner_fast,cell_area_um2,8412.54
partitioner_fast,core_area_um2,24640.8
partitioner_fast,die_area_um2,26053.1
partitioner_fast,excepted_endpoints,340
partitioner_fast,exceptions,10
partitioner_fast,hold_slack_ns,0.009902
partitioner_fast,max_delays_ns,0.909
partitioner_fast,period_ns,0.909
partitioner_fast,power_mw,91.62
partitioner_fast,setup_slack_ns,0.013054
partitioner_fast,synth_cells,52132
partitioner_fast,timed_endpoints,46860
partitioner_fast,wire_length_um,465356
