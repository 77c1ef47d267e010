name,figure,value
rre,bench_e2e_latency_cycles,7
rre,bench_in_cells_per_cycle,0.999
rre,bench_out_cells_per_cycle,0.985
rre,bench_out_cells_per_cycle_below_minimum,0.895
rre,bench_read_latency_cycles,4
rre,bench_workload_window_end_ns,13116.4
rre,bench_workload_window_start_ns,3980.4
rre,cell_area_um2,11553.9
rre,core_area_um2,64403.9
rre,die_area_um2,67184.6
rre,excepted_endpoints,696
rre,exceptions,9
rre,hold_slack_ns,0.007951
rre,max_delays_ns,1.1428
rre,period_ns,1.1428
rre,power_mw,252.13
rre,setup_slack_ns,0.109738
rre,synth_cells,50537
rre,timed_endpoints,81538
rre,wire_length_um,667957
rre-1.1,bench_e2e_latency_cycles,7
rre-1.1,bench_in_cells_per_cycle,0.999
rre-1.1,bench_out_cells_per_cycle,0.985
rre-1.1,bench_out_cells_per_cycle_below_minimum,0.895
rre-1.1,bench_read_latency_cycles,4
rre-1.1,bench_workload_window_end_ns,13116.4
rre-1.1,bench_workload_window_start_ns,3980.4
rre-1.1,cell_area_um2,11718.4
rre-1.1,core_area_um2,64403.9
rre-1.1,die_area_um2,67184.6
rre-1.1,excepted_endpoints,696
rre-1.1,exceptions,9
rre-1.1,hold_slack_ns,0.008009
rre-1.1,max_delays_ns,1.1428
rre-1.1,period_ns,1.1428
rre-1.1,power_mw,252.244
rre-1.1,setup_slack_ns,0.121575
rre-1.1,synth_cells,50336
rre-1.1,timed_endpoints,81652
rre-1.1,wire_length_um,673411
rre-1.2,bench_e2e_latency_cycles,7
rre-1.2,bench_in_cells_per_cycle,0.999
rre-1.2,bench_out_cells_per_cycle,0.985
rre-1.2,bench_out_cells_per_cycle_below_minimum,0.895
rre-1.2,bench_read_latency_cycles,4
rre-1.2,bench_workload_window_end_ns,13116.4
rre-1.2,bench_workload_window_start_ns,3980.4
rre-1.2,cell_area_um2,11718.4
rre-1.2,core_area_um2,64403.9
rre-1.2,die_area_um2,67184.6
rre-1.2,excepted_endpoints,696
rre-1.2,exceptions,9
rre-1.2,hold_slack_ns,0.008009
rre-1.2,max_delays_ns,1.1428
rre-1.2,period_ns,1.1428
rre-1.2,power_mw,252.244
rre-1.2,setup_slack_ns,0.120358
rre-1.2,synth_cells,50781
rre-1.2,timed_endpoints,81658
rre-1.2,wire_length_um,673863
rre-1.3,bench_e2e_latency_cycles,7
rre-1.3,bench_in_cells_per_cycle,0.9998
rre-1.3,bench_out_cells_per_cycle,0.985
rre-1.3,bench_out_cells_per_cycle_below_minimum,0.8932
rre-1.3,bench_read_latency_cycles,4
rre-1.3,bench_workload_window_end_ns,13116.4
rre-1.3,bench_workload_window_start_ns,3980.4
rre-1.3,cell_area_um2,11778
rre-1.3,core_area_um2,64403.9
rre-1.3,die_area_um2,67184.6
rre-1.3,excepted_endpoints,712
rre-1.3,exceptions,9
rre-1.3,hold_slack_ns,0.008018
rre-1.3,max_delays_ns,1.1428
rre-1.3,period_ns,1.1428
rre-1.3,power_mw,252.379
rre-1.3,setup_slack_ns,0.054137
rre-1.3,synth_cells,51513
rre-1.3,timed_endpoints,81676
rre-1.3,wire_length_um,661049
