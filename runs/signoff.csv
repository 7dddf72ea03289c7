name,figure,value
grout_bank,bench_ack_per_kcycle,2000
grout_bank,bench_bank_walk_per_kcycle,505
grout_bank,bench_cycles,5371
grout_bank,bench_packet_per_kcycle,2000
grout_bank,bench_register_per_kcycle,2000
grout_bank,bench_release_latency_cycles,17
grout_bank,bench_store_latency_cycles,4
grout_bank,bench_store_per_kcycle,1000
grout_bank,cell_area_um2,496.886
grout_bank,core_area_um2,11717.5
grout_bank,die_area_um2,12673.7
grout_bank,excepted_endpoints,0
grout_bank,exceptions,2
grout_bank,hold_slack_ns,0.008679
grout_bank,period_ns,1.0666
grout_bank,power_mw,34.0519
grout_bank,setup_slack_ns,0.122017
grout_bank,synth_cells,2225
grout_bank,timed_endpoints,4774
grout_bank,wire_length_um,65466.4
grout_dir,bench_ack_per_kcycle,2000
grout_dir,bench_bank_walk_per_kcycle,505
grout_dir,bench_cycles,5371
grout_dir,bench_packet_per_kcycle,2000
grout_dir,bench_register_per_kcycle,2000
grout_dir,bench_release_latency_cycles,17
grout_dir,bench_store_latency_cycles,4
grout_dir,bench_store_per_kcycle,1000
grout_dir,cell_area_um2,4632.77
grout_dir,core_area_um2,76576.7
grout_dir,die_area_um2,76576.7
grout_dir,excepted_endpoints,728
grout_dir,exceptions,10
grout_dir,hold_slack_ns,0.009117
grout_dir,max_delays_ns,5.0666
grout_dir,period_ns,1.0666
grout_dir,power_mw,143.013
grout_dir,setup_slack_ns,0.148009
grout_dir,synth_cells,15026
grout_dir,timed_endpoints,32352
grout_dir,wire_length_um,410811
grout_engine,bench_ack_per_kcycle,2000
grout_engine,bench_bank_walk_per_kcycle,505
grout_engine,bench_cycles,5371
grout_engine,bench_packet_per_kcycle,2000
grout_engine,bench_register_per_kcycle,2000
grout_engine,bench_release_latency_cycles,17
grout_engine,bench_store_latency_cycles,4
grout_engine,bench_store_per_kcycle,1000
grout_engine,cell_area_um2,5414.06
grout_engine,core_area_um2,8983.63
grout_engine,die_area_um2,9859.36
grout_engine,excepted_endpoints,0
grout_engine,exceptions,2
grout_engine,hold_slack_ns,0.010459
grout_engine,period_ns,1.0666
grout_engine,power_mw,3.15034
grout_engine,setup_slack_ns,0.037268
grout_engine,synth_cells,32508
grout_engine,timed_endpoints,25478
grout_engine,wire_length_um,322740
