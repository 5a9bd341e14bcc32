name,figure,value
rochefort,bench_bank_conflicts,0
rochefort,bench_bank_read_cycles,5
rochefort,bench_bank_read_spread,0
rochefort,bench_bank_write_cycles,4
rochefort,bench_bank_write_spread,0
rochefort,bench_iteration_cycles,8427
rochefort,bench_iterations_per_hop,9
rochefort,cell_area_um2,1.22218e+06
rochefort,core_area_um2,4.46574e+06
rochefort,die_area_um2,8.06106e+06
rochefort,excepted_endpoints,18840
rochefort,exceptions,21
rochefort,hold_slack_ns,0.057817
rochefort,max_delays_ns,128.681
rochefort,multicycles,4
rochefort,period_ns,8.6806
rochefort,power_mw,64.1156
rochefort,setup_slack_ns,0.762642
rochefort,synth_cells,65895
rochefort,timed_endpoints,85669
rochefort,wire_length_um,5.72003e+06
rochefort-compact,bench_bank_conflicts,0
rochefort-compact,bench_bank_read_cycles,5
rochefort-compact,bench_bank_read_spread,0
rochefort-compact,bench_bank_write_cycles,4
rochefort-compact,bench_bank_write_spread,0
rochefort-compact,bench_iteration_cycles,8427
rochefort-compact,bench_iterations_per_hop,9
rochefort-compact,cell_area_um2,1.22557e+06
rochefort-compact,core_area_um2,3.57528e+06
rochefort-compact,core_squareness_um,1.68
rochefort-compact,die_area_um2,6.85099e+06
rochefort-compact,die_squareness_um,0
rochefort-compact,excepted_endpoints,19228
rochefort-compact,exceptions,21
rochefort-compact,hold_slack_ns,0.068808
rochefort-compact,max_delays_ns,128.681
rochefort-compact,multicycles,4
rochefort-compact,period_ns,8.6806
rochefort-compact,power_mw,64.3941
rochefort-compact,setup_slack_ns,0.650196
rochefort-compact,synth_cells,66139
rochefort-compact,timed_endpoints,86562
rochefort-compact,wire_length_um,5.8593e+06
rochefort-eco1,bench_bank_conflicts,0
rochefort-eco1,bench_bank_read_cycles,5
rochefort-eco1,bench_bank_read_spread,0
rochefort-eco1,bench_bank_write_cycles,4
rochefort-eco1,bench_bank_write_spread,0
rochefort-eco1,bench_iteration_cycles,8427
rochefort-eco1,bench_iterations_per_hop,9
rochefort-eco1,cell_area_um2,1.22699e+06
rochefort-eco1,core_area_um2,4.46574e+06
rochefort-eco1,die_area_um2,8.06106e+06
rochefort-eco1,excepted_endpoints,18936
rochefort-eco1,exceptions,21
rochefort-eco1,hold_slack_ns,0.056841
rochefort-eco1,max_delays_ns,128.681
rochefort-eco1,multicycles,4
rochefort-eco1,period_ns,8.6806
rochefort-eco1,power_mw,64.3385
rochefort-eco1,setup_slack_ns,0.754985
rochefort-eco1,synth_cells,66139
rochefort-eco1,timed_endpoints,86149
rochefort-eco1,wire_length_um,5.75215e+06
rochefort-eco2,bench_bank_conflicts,0
rochefort-eco2,bench_bank_read_cycles,5
rochefort-eco2,bench_bank_read_spread,0
rochefort-eco2,bench_bank_write_cycles,4
rochefort-eco2,bench_bank_write_spread,0
rochefort-eco2,bench_iteration_cycles,8427
rochefort-eco2,bench_iterations_per_hop,9
rochefort-eco2,cell_area_um2,1.22557e+06
rochefort-eco2,core_area_um2,3.57528e+06
rochefort-eco2,core_squareness_um,1.68
rochefort-eco2,die_area_um2,6.85099e+06
rochefort-eco2,die_squareness_um,0
rochefort-eco2,excepted_endpoints,19232
rochefort-eco2,exceptions,21
rochefort-eco2,hold_slack_ns,0.068808
rochefort-eco2,max_delays_ns,128.681
rochefort-eco2,multicycles,4
rochefort-eco2,period_ns,8.6806
rochefort-eco2,power_mw,64.4156
rochefort-eco2,setup_slack_ns,0.649329
rochefort-eco2,synth_cells,66182
rochefort-eco2,timed_endpoints,86568
rochefort-eco2,wire_length_um,5.86404e+06
