name,figure,value
grout_bank,bench_closes_per_kcycle,6
grout_bank,bench_cycles,8487
grout_bank,bench_marks_per_kcycle,1000
grout_bank,bench_merges_per_kcycle,485
grout_bank,bench_operations_per_kcycle,364
grout_bank,bench_sustained_end_ns,8918.3
grout_bank,bench_sustained_start_ns,390.3
grout_bank,bench_walks_per_kcycle,1000
grout_bank,cell_area_um2,514.237
grout_bank,core_area_um2,11717.5
grout_bank,die_area_um2,12673.7
grout_bank,excepted_endpoints,0
grout_bank,exceptions,2
grout_bank,hold_slack_ns,0.017931
grout_bank,period_ns,1.0666
grout_bank,power_mw,35.3042
grout_bank,setup_slack_ns,0.090675
grout_bank,synth_cells,2225
grout_bank,timed_endpoints,4782
grout_bank,wire_length_um,63699.5
grout_dir,bench_ack_end_ns,4829
grout_dir,bench_ack_per_kcycle,2000
grout_dir,bench_ack_start_ns,3763
grout_dir,bench_bank_walk_per_kcycle,505
grout_dir,bench_cycles,5371
grout_dir,bench_packet_end_ns,3209
grout_dir,bench_packet_per_kcycle,2000
grout_dir,bench_packet_start_ns,2143
grout_dir,bench_register_per_kcycle,2000
grout_dir,bench_release_latency_cycles,17
grout_dir,bench_store_end_ns,1572
grout_dir,bench_store_latency_cycles,4
grout_dir,bench_store_per_kcycle,1000
grout_dir,bench_store_start_ns,506
grout_dir,cell_area_um2,4313.64
grout_dir,core_area_um2,76576.7
grout_dir,die_area_um2,76576.7
grout_dir,excepted_endpoints,598
grout_dir,exceptions,10
grout_dir,hold_slack_ns,0.012824
grout_dir,max_delays_ns,5.0666
grout_dir,period_ns,1.0666
grout_dir,power_mw,155.746
grout_dir,setup_slack_ns,0.15857
grout_dir,synth_cells,15040
grout_dir,timed_endpoints,32421
grout_dir,wire_length_um,292670
grout_dir_eco,bench_ack_end_ns,4829
grout_dir_eco,bench_ack_per_kcycle,2000
grout_dir_eco,bench_ack_start_ns,3763
grout_dir_eco,bench_bank_walk_per_kcycle,505
grout_dir_eco,bench_cycles,5371
grout_dir_eco,bench_packet_end_ns,3209
grout_dir_eco,bench_packet_per_kcycle,2000
grout_dir_eco,bench_packet_start_ns,2143
grout_dir_eco,bench_register_per_kcycle,2000
grout_dir_eco,bench_release_latency_cycles,17
grout_dir_eco,bench_store_end_ns,1572
grout_dir_eco,bench_store_latency_cycles,4
grout_dir_eco,bench_store_per_kcycle,1000
grout_dir_eco,bench_store_start_ns,506
grout_dir_eco,cell_area_um2,4313.64
grout_dir_eco,core_area_um2,76576.7
grout_dir_eco,die_area_um2,76576.7
grout_dir_eco,excepted_endpoints,598
grout_dir_eco,exceptions,10
grout_dir_eco,hold_slack_ns,0.012825
grout_dir_eco,max_delays_ns,5.0666
grout_dir_eco,period_ns,1.0666
grout_dir_eco,power_mw,155.803
grout_dir_eco,setup_slack_ns,0.074362
grout_dir_eco,synth_cells,15064
grout_dir_eco,timed_endpoints,32425
grout_dir_eco,wire_length_um,295720
grout_engine,bench_ack_end_ns,4829
grout_engine,bench_ack_per_kcycle,2000
grout_engine,bench_ack_start_ns,3763
grout_engine,bench_bank_walk_per_kcycle,505
grout_engine,bench_cycles,5371
grout_engine,bench_packet_end_ns,3209
grout_engine,bench_packet_per_kcycle,2000
grout_engine,bench_packet_start_ns,2143
grout_engine,bench_register_per_kcycle,2000
grout_engine,bench_release_latency_cycles,17
grout_engine,bench_store_end_ns,1572
grout_engine,bench_store_latency_cycles,4
grout_engine,bench_store_per_kcycle,1000
grout_engine,bench_store_start_ns,506
grout_engine,cell_area_um2,5554.34
grout_engine,core_area_um2,8957.19
grout_engine,die_area_um2,9831.29
grout_engine,excepted_endpoints,0
grout_engine,exceptions,2
grout_engine,hold_slack_ns,0.015242
grout_engine,period_ns,1.0666
grout_engine,power_mw,5.07874
grout_engine,setup_slack_ns,0.03485
grout_engine,synth_cells,32382
grout_engine,timed_endpoints,25564
grout_engine,wire_length_um,198970
