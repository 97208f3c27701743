name,figure,value
pb_bank,bench_max_read_latency_cycles,7
pb_bank,bench_read_beats_per_cycle,2
pb_bank,bench_workload_end_ns,2259
pb_bank,bench_workload_start_ns,259
pb_bank,bench_write_beats_per_cycle,2
pb_bank,cell_area_um2,3415.61
pb_bank,core_area_um2,20406.7
pb_bank,die_area_um2,20800
pb_bank,excepted_endpoints,0
pb_bank,exceptions,2
pb_bank,hold_slack_ns,-0.002217
pb_bank,period_ns,1
pb_bank,power_mw,67.6898
pb_bank,setup_slack_ns,0.034071
pb_bank,synth_cells,12788
pb_bank,timed_endpoints,18278
pb_bank,wire_length_um,437654
