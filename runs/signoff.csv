name,figure,value
l2c_bank,bench_cycles,17032
l2c_bank,bench_intervention_latency_cycles,11
l2c_bank,bench_line_transfers_per_kcycle,1000
l2c_bank,bench_read_hit_latency_cycles,10
l2c_bank,bench_transfer_width,128
l2c_bank,bench_window_end_ns,113269
l2c_bank,bench_window_start_ns,46609
l2c_bank,cell_area_um2,360514
l2c_bank,core_area_um2,1.05056e+06
l2c_bank,die_area_um2,1.08005e+06
l2c_bank,excepted_endpoints,6
l2c_bank,exceptions,4
l2c_bank,hold_slack_ns,0.053208
l2c_bank,max_delays_ns,6.666
l2c_bank,period_ns,6.666
l2c_bank,power_mw,20.095
l2c_bank,setup_slack_ns,0.515964
l2c_bank,synth_cells,9837
l2c_bank,timed_endpoints,18207
l2c_bank,wire_length_um,1.29828e+06
l2c_top,bench_cycles,17032
l2c_top,bench_intervention_latency_cycles,11
l2c_top,bench_line_transfers_per_kcycle,1000
l2c_top,bench_read_hit_latency_cycles,10
l2c_top,bench_transfer_width,128
l2c_top,bench_window_end_ns,113269
l2c_top,bench_window_start_ns,46609
l2c_top,cell_area_um2,1.34688e+06
l2c_top,core_area_um2,6.68182e+06
l2c_top,die_area_um2,6.72226e+06
l2c_top,excepted_endpoints,428
l2c_top,exceptions,11
l2c_top,hold_slack_ns,0.074146
l2c_top,max_delays_ns,6.666
l2c_top,period_ns,6.666
l2c_top,power_mw,141.613
l2c_top,setup_slack_ns,0.028636
l2c_top,synth_cells,55869
l2c_top,throughput_margin,128000
l2c_top,timed_endpoints,49444
l2c_top,wire_length_um,8.00988e+06
l2c_top_eco,bench_cycles,17032
l2c_top_eco,bench_intervention_latency_cycles,11
l2c_top_eco,bench_line_transfers_per_kcycle,1000
l2c_top_eco,bench_read_hit_latency_cycles,10
l2c_top_eco,bench_transfer_width,128
l2c_top_eco,bench_window_end_ns,113269
l2c_top_eco,bench_window_start_ns,46609
l2c_top_eco,cell_area_um2,1.26821e+06
l2c_top_eco,core_area_um2,6.68182e+06
l2c_top_eco,die_area_um2,6.72226e+06
l2c_top_eco,excepted_endpoints,428
l2c_top_eco,exceptions,11
l2c_top_eco,hold_slack_ns,0.023089
l2c_top_eco,max_delays_ns,6.666
l2c_top_eco,period_ns,6.666
l2c_top_eco,power_mw,179.615
l2c_top_eco,setup_slack_ns,0.226475
l2c_top_eco,synth_cells,55262
l2c_top_eco,throughput_margin,128000
l2c_top_eco,timed_endpoints,48594
l2c_top_eco,wire_length_um,7.39853e+06
