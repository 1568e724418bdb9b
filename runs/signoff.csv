name,figure,value
partitioner,bench_copy_cycles_per_line,9.59
partitioner,bench_requests_per_cycle,2
partitioner,cell_area_um2,8339.69
partitioner,core_area_um2,24640.8
partitioner,die_area_um2,26053.1
partitioner,excepted_endpoints,340
partitioner,exceptions,10
partitioner,hold_slack_ns,0.010648
partitioner,max_delays_ns,1
partitioner,period_ns,1
partitioner,power_mw,83.6266
partitioner,setup_slack_ns,0.05047
partitioner,synth_cells,50727
partitioner,timed_endpoints,46844
partitioner,wire_length_um,460516
