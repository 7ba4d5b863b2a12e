name,figure,value
mpe_partition,bench_drain_latency_cycles,7
mpe_partition,bench_macs_per_cycle,64
mpe_partition,bench_operand_latency_cycles,13
mpe_partition,cell_area_um2,3012.55
mpe_partition,core_area_um2,10218.8
mpe_partition,die_area_um2,10654.8
mpe_partition,excepted_endpoints,0
mpe_partition,exceptions,2
mpe_partition,hold_slack_ns,0.010681
mpe_partition,period_ns,1.111
mpe_partition,power_mw,49.8358
mpe_partition,setup_slack_ns,0.037515
mpe_partition,synth_cells,20082
mpe_partition,timed_endpoints,9606
mpe_partition,wire_length_um,142934
mpe_partition_eco,bench_drain_latency_cycles,7
mpe_partition_eco,bench_macs_per_cycle,64
mpe_partition_eco,bench_operand_latency_cycles,13
mpe_partition_eco,cell_area_um2,3074.47
mpe_partition_eco,core_area_um2,10218.8
mpe_partition_eco,die_area_um2,10654.8
mpe_partition_eco,excepted_endpoints,0
mpe_partition_eco,exceptions,2
mpe_partition_eco,hold_slack_ns,0.014858
mpe_partition_eco,period_ns,1.111
mpe_partition_eco,power_mw,50.0999
mpe_partition_eco,setup_slack_ns,0.011164
mpe_partition_eco,synth_cells,20082
mpe_partition_eco,timed_endpoints,9606
mpe_partition_eco,wire_length_um,144641
mpe_top,bench_drain_latency_cycles,7
mpe_top,bench_macs_per_cycle,64
mpe_top,bench_operand_latency_cycles,13
mpe_top,cell_area_um2,1822.22
mpe_top,core_area_um2,114398
mpe_top,die_area_um2,116000
mpe_top,excepted_endpoints,284
mpe_top,exceptions,10
mpe_top,hold_slack_ns,0.009826
mpe_top,max_delays_ns,1.111
mpe_top,period_ns,1.111
mpe_top,power_mw,402.384
mpe_top,setup_slack_ns,0.117742
mpe_top,synth_cells,6762
mpe_top,timed_endpoints,13802
mpe_top,wire_length_um,201205
mpe_top_eco,bench_drain_latency_cycles,7
mpe_top_eco,bench_macs_per_cycle,64
mpe_top_eco,bench_operand_latency_cycles,13
mpe_top_eco,cell_area_um2,1822.69
mpe_top_eco,core_area_um2,114398
mpe_top_eco,die_area_um2,116000
mpe_top_eco,excepted_endpoints,284
mpe_top_eco,exceptions,10
mpe_top_eco,hold_slack_ns,0.010174
mpe_top_eco,max_delays_ns,1.111
mpe_top_eco,period_ns,1.111
mpe_top_eco,power_mw,404.567
mpe_top_eco,setup_slack_ns,0.116386
mpe_top_eco,synth_cells,6762
mpe_top_eco,timed_endpoints,13802
mpe_top_eco,wire_length_um,201221
