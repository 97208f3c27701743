name,figure,value
pb_bank,bench_max_read_latency_cycles,7
pb_bank,bench_read_beats_per_cycle,2
pb_bank,bench_workload_end_ns,2259
pb_bank,bench_workload_start_ns,259
pb_bank,bench_write_beats_per_cycle,2
pb_bank,cell_area_um2,3012.74
pb_bank,core_area_um2,20406.7
pb_bank,die_area_um2,20800
pb_bank,excepted_endpoints,0
pb_bank,exceptions,2
pb_bank,hold_slack_ns,0.005458
pb_bank,period_ns,1
pb_bank,power_mw,67.2864
pb_bank,setup_slack_ns,0.029584
pb_bank,synth_cells,13152
pb_bank,timed_endpoints,18278
pb_bank,wire_length_um,429510
pb_bank_1200,bench_max_read_latency_cycles,7
pb_bank_1200,bench_read_beats_per_cycle,2
pb_bank_1200,bench_workload_end_ns,2259
pb_bank_1200,bench_workload_start_ns,259
pb_bank_1200,bench_write_beats_per_cycle,2
pb_bank_1200,cell_area_um2,3012.74
pb_bank_1200,core_area_um2,20406.7
pb_bank_1200,die_area_um2,20800
pb_bank_1200,excepted_endpoints,0
pb_bank_1200,exceptions,2
pb_bank_1200,hold_slack_ns,0.005458
pb_bank_1200,period_ns,0.833
pb_bank_1200,power_mw,80.4266
pb_bank_1200,setup_slack_ns,0.012584
pb_bank_1200,synth_cells,13152
pb_bank_1200,timed_endpoints,18278
pb_bank_1200,wire_length_um,429510
pb_top,bench_max_read_latency_cycles,7
pb_top,bench_read_beats_per_cycle,2
pb_top,bench_workload_end_ns,2259
pb_top,bench_workload_start_ns,259
pb_top,bench_write_beats_per_cycle,2
pb_top,cell_area_um2,7608.89
pb_top,core_area_um2,224932
pb_top,die_area_um2,255590
pb_top,excepted_endpoints,256
pb_top,exceptions,10
pb_top,hold_slack_ns,0.003107
pb_top,max_delays_ns,1
pb_top,multicycles,9
pb_top,period_ns,1
pb_top,power_mw,603.562
pb_top,setup_slack_ns,0.184325
pb_top,synth_cells,31512
pb_top,timed_endpoints,43016
pb_top,wire_length_um,2.19669e+06
pb_top_1200,bench_max_read_latency_cycles,7
pb_top_1200,bench_read_beats_per_cycle,2
pb_top_1200,bench_workload_end_ns,2259
pb_top_1200,bench_workload_start_ns,259
pb_top_1200,bench_write_beats_per_cycle,2
pb_top_1200,cell_area_um2,7608.89
pb_top_1200,core_area_um2,224932
pb_top_1200,die_area_um2,255590
pb_top_1200,excepted_endpoints,256
pb_top_1200,exceptions,10
pb_top_1200,hold_slack_ns,0.003107
pb_top_1200,max_delays_ns,1.833
pb_top_1200,multicycles,9
pb_top_1200,period_ns,0.833
pb_top_1200,power_mw,721.224
pb_top_1200,setup_slack_ns,0.017325
pb_top_1200,synth_cells,31512
pb_top_1200,timed_endpoints,43016
pb_top_1200,wire_length_um,2.19669e+06
