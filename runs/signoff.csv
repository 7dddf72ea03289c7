name,figure,value
grout_bank,bench_closes_per_kcycle,6
grout_bank,bench_cycles,8487
grout_bank,bench_marks_per_kcycle,1000
grout_bank,bench_merges_per_kcycle,485
grout_bank,bench_operations_per_kcycle,364
grout_bank,bench_sustained_end_ns,8918.3
grout_bank,bench_sustained_start_ns,390.3
grout_bank,bench_walks_per_kcycle,1000
grout_bank,cell_area_um2,527.067
grout_bank,core_area_um2,11717.5
grout_bank,die_area_um2,12673.7
grout_bank,excepted_endpoints,0
grout_bank,exceptions,2
grout_bank,hold_slack_ns,0.018242
grout_bank,period_ns,1.0666
grout_bank,power_mw,29.3748
grout_bank,setup_slack_ns,0.217574
grout_bank,synth_cells,2246
grout_bank,timed_endpoints,4794
grout_bank,wire_length_um,67291
grout_bank_1067,bench_closes_per_kcycle,6
grout_bank_1067,bench_cycles,8487
grout_bank_1067,bench_marks_per_kcycle,1000
grout_bank_1067,bench_merges_per_kcycle,485
grout_bank_1067,bench_operations_per_kcycle,364
grout_bank_1067,bench_sustained_end_ns,7847.4
grout_bank_1067,bench_sustained_start_ns,343.4
grout_bank_1067,bench_walks_per_kcycle,1000
grout_bank_1067,cell_area_um2,527.067
grout_bank_1067,core_area_um2,11717.5
grout_bank_1067,die_area_um2,12673.7
grout_bank_1067,excepted_endpoints,0
grout_bank_1067,exceptions,2
grout_bank_1067,hold_slack_ns,0.018242
grout_bank_1067,period_ns,0.9375
grout_bank_1067,power_mw,33.3574
grout_bank_1067,setup_slack_ns,0.088474
grout_bank_1067,synth_cells,2246
grout_bank_1067,timed_endpoints,4794
grout_bank_1067,wire_length_um,67291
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
grout_dir,cell_area_um2,4158.49
grout_dir,core_area_um2,76576.7
grout_dir,die_area_um2,76576.7
grout_dir,excepted_endpoints,596
grout_dir,exceptions,10
grout_dir,hold_slack_ns,0.011172
grout_dir,max_delays_ns,5.0666
grout_dir,period_ns,1.0666
grout_dir,power_mw,131.823
grout_dir,setup_slack_ns,0.19057
grout_dir,synth_cells,15033
grout_dir,timed_endpoints,32430
grout_dir,wire_length_um,284044
grout_dir_1067,bench_ack_end_ns,4261
grout_dir_1067,bench_ack_per_kcycle,2000
grout_dir_1067,bench_ack_start_ns,3323
grout_dir_1067,bench_bank_walk_per_kcycle,505
grout_dir_1067,bench_cycles,5384
grout_dir_1067,bench_packet_end_ns,2836
grout_dir_1067,bench_packet_per_kcycle,2000
grout_dir_1067,bench_packet_start_ns,1898
grout_dir_1067,bench_register_per_kcycle,2000
grout_dir_1067,bench_release_latency_cycles,17
grout_dir_1067,bench_store_end_ns,1394
grout_dir_1067,bench_store_latency_cycles,4
grout_dir_1067,bench_store_per_kcycle,1000
grout_dir_1067,bench_store_start_ns,456
grout_dir_1067,cell_area_um2,4158.49
grout_dir_1067,core_area_um2,76576.7
grout_dir_1067,die_area_um2,76576.7
grout_dir_1067,excepted_endpoints,596
grout_dir_1067,exceptions,10
grout_dir_1067,hold_slack_ns,0.011172
grout_dir_1067,max_delays_ns,4.9375
grout_dir_1067,period_ns,0.9375
grout_dir_1067,power_mw,149.694
grout_dir_1067,setup_slack_ns,0.06147
grout_dir_1067,synth_cells,15033
grout_dir_1067,timed_endpoints,32430
grout_dir_1067,wire_length_um,284044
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
grout_engine,cell_area_um2,5500.7
grout_engine,core_area_um2,9157.33
grout_engine,die_area_um2,10043.8
grout_engine,excepted_endpoints,0
grout_engine,exceptions,2
grout_engine,hold_slack_ns,0.017511
grout_engine,period_ns,1.0666
grout_engine,power_mw,5.05848
grout_engine,setup_slack_ns,0.172299
grout_engine,synth_cells,33572
grout_engine,timed_endpoints,25564
grout_engine,wire_length_um,205602
grout_engine_1067,bench_ack_end_ns,4261
grout_engine_1067,bench_ack_per_kcycle,2000
grout_engine_1067,bench_ack_start_ns,3323
grout_engine_1067,bench_bank_walk_per_kcycle,505
grout_engine_1067,bench_cycles,5384
grout_engine_1067,bench_packet_end_ns,2836
grout_engine_1067,bench_packet_per_kcycle,2000
grout_engine_1067,bench_packet_start_ns,1898
grout_engine_1067,bench_register_per_kcycle,2000
grout_engine_1067,bench_release_latency_cycles,17
grout_engine_1067,bench_store_end_ns,1394
grout_engine_1067,bench_store_latency_cycles,4
grout_engine_1067,bench_store_per_kcycle,1000
grout_engine_1067,bench_store_start_ns,456
grout_engine_1067,cell_area_um2,5500.7
grout_engine_1067,core_area_um2,9157.33
grout_engine_1067,die_area_um2,10043.8
grout_engine_1067,excepted_endpoints,0
grout_engine_1067,exceptions,2
grout_engine_1067,hold_slack_ns,0.017511
grout_engine_1067,period_ns,0.9375
grout_engine_1067,power_mw,5.74362
grout_engine_1067,setup_slack_ns,0.043199
grout_engine_1067,synth_cells,33572
grout_engine_1067,timed_endpoints,25564
grout_engine_1067,wire_length_um,205602
