name,figure,value
pb_bank,bench_max_read_latency_cycles,7
pb_bank,bench_read_beats_per_cycle,2
pb_bank,bench_workload_end_ns,2259
pb_bank,bench_workload_start_ns,259
pb_bank,bench_write_beats_per_cycle,2
pb_bank,cell_area_um2,2976.75
pb_bank,core_area_um2,20406.7
pb_bank,die_area_um2,20800
pb_bank,excepted_endpoints,0
pb_bank,exceptions,2
pb_bank,hold_slack_ns,0.004994
pb_bank,period_ns,1
pb_bank,power_mw,67.0528
pb_bank,setup_slack_ns,0.027508
pb_bank,synth_cells,12918
pb_bank,timed_endpoints,18278
pb_bank,wire_length_um,425924
pb_top,bench_max_read_latency_cycles,7
pb_top,bench_read_beats_per_cycle,2
pb_top,bench_workload_end_ns,2259
pb_top,bench_workload_start_ns,259
pb_top,bench_write_beats_per_cycle,2
pb_top,cell_area_um2,7278.95
pb_top,core_area_um2,224932
pb_top,die_area_um2,255590
pb_top,excepted_endpoints,256
pb_top,exceptions,10
pb_top,hold_slack_ns,0.001768
pb_top,max_delays_ns,1
pb_top,multicycles,9
pb_top,period_ns,1
pb_top,power_mw,596.451
pb_top,setup_slack_ns,0.070265
pb_top,synth_cells,29301
pb_top,timed_endpoints,38912
pb_top,wire_length_um,2.0468e+06
