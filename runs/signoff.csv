name,figure,value
mpe_partition,bench_drain_latency_cycles,7
mpe_partition,bench_macs_per_cycle,64
mpe_partition,bench_operand_latency_cycles,13
mpe_partition,cell_area_um2,3018.92
mpe_partition,core_area_um2,10218.8
mpe_partition,die_area_um2,10654.8
mpe_partition,excepted_endpoints,0
mpe_partition,exceptions,1
mpe_partition,hold_slack_ns,0.010954
mpe_partition,period_ns,1.111
mpe_partition,power_mw,49.8648
mpe_partition,setup_slack_ns,0.036582
mpe_partition,synth_cells,20082
mpe_partition,timed_endpoints,11713
mpe_partition,wire_length_um,144881
mpe_partition_eco,bench_drain_latency_cycles,7
mpe_partition_eco,bench_macs_per_cycle,64
mpe_partition_eco,bench_operand_latency_cycles,13
mpe_partition_eco,cell_area_um2,3074.81
mpe_partition_eco,core_area_um2,10218.8
mpe_partition_eco,die_area_um2,10654.8
mpe_partition_eco,excepted_endpoints,0
mpe_partition_eco,exceptions,1
mpe_partition_eco,hold_slack_ns,0.010966
mpe_partition_eco,period_ns,1.111
mpe_partition_eco,power_mw,50.0993
mpe_partition_eco,setup_slack_ns,0.011527
mpe_partition_eco,synth_cells,20082
mpe_partition_eco,timed_endpoints,11713
mpe_partition_eco,wire_length_um,146507
mpe_top,bench_drain_latency_cycles,7
mpe_top,bench_macs_per_cycle,64
mpe_top,bench_operand_latency_cycles,13
mpe_top,cell_area_um2,1838.73
mpe_top,core_area_um2,114398
mpe_top,die_area_um2,116000
mpe_top,excepted_endpoints,9389
mpe_top,exceptions,11
mpe_top,hold_slack_ns,0.009893
mpe_top,max_delays_ns,11.111
mpe_top,period_ns,1.111
mpe_top,power_mw,402.831
mpe_top,setup_slack_ns,0.138524
mpe_top,synth_cells,6751
mpe_top,timed_endpoints,16837
mpe_top,wire_length_um,202493
mpe_top_eco,bench_drain_latency_cycles,7
mpe_top_eco,bench_macs_per_cycle,64
mpe_top_eco,bench_operand_latency_cycles,13
mpe_top_eco,cell_area_um2,1839.18
mpe_top_eco,core_area_um2,114398
mpe_top_eco,die_area_um2,116000
mpe_top_eco,excepted_endpoints,9389
mpe_top_eco,exceptions,11
mpe_top_eco,hold_slack_ns,0.010124
mpe_top_eco,max_delays_ns,11.111
mpe_top_eco,period_ns,1.111
mpe_top_eco,power_mw,404.78
mpe_top_eco,setup_slack_ns,0.132735
mpe_top_eco,synth_cells,6751
mpe_top_eco,timed_endpoints,16837
mpe_top_eco,wire_length_um,202510
mpe_top_rev1,bench_drain_latency_cycles,7
mpe_top_rev1,bench_macs_per_cycle,64
mpe_top_rev1,bench_operand_latency_cycles,13
mpe_top_rev1,cell_area_um2,1839.18
mpe_top_rev1,core_area_um2,114398
mpe_top_rev1,die_area_um2,116000
mpe_top_rev1,excepted_endpoints,9393
mpe_top_rev1,exceptions,11
mpe_top_rev1,hold_slack_ns,0.010124
mpe_top_rev1,max_delays_ns,11.111
mpe_top_rev1,period_ns,1.111
mpe_top_rev1,power_mw,404.78
mpe_top_rev1,setup_slack_ns,0.132735
mpe_top_rev1,synth_cells,6752
mpe_top_rev1,timed_endpoints,16837
mpe_top_rev1,wire_length_um,202759
