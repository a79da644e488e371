name,figure,value
hpu,bench_hop_cycles,7
hpu,bench_latency_cycles,13
hpu,bench_probes_per_cycle,5.752
hpu,bench_virus_end_ns,4206.1
hpu,bench_virus_reads_per_cycle,8
hpu,bench_virus_start_ns,1660
hpu,cell_area_um2,8580.74
hpu,core_area_um2,83613.4
hpu,die_area_um2,86084.5
hpu,excepted_endpoints,2720
hpu,exceptions,21
hpu,hold_slack_ns,0.006342
hpu,max_delays_ns,4.943
hpu,period_ns,0.943
hpu,placed_cells_per_synthesized,1.24976
hpu,power_mw,119.486
hpu,setup_slack_ns,0.027602
hpu,synth_cells,43373
hpu,timed_endpoints,118316
hpu,top_cells_power_mw,24.9572
hpu,wire_length_um,804913
hpu-eco,bench_hop_cycles,7
hpu-eco,bench_latency_cycles,13
hpu-eco,bench_probes_per_cycle,5.752
hpu-eco,bench_virus_end_ns,4206.1
hpu-eco,bench_virus_reads_per_cycle,8
hpu-eco,bench_virus_start_ns,1660
hpu-eco,cell_area_um2,8591.43
hpu-eco,core_area_um2,83613.4
hpu-eco,die_area_um2,86084.5
hpu-eco,excepted_endpoints,2848
hpu-eco,exceptions,21
hpu-eco,hold_slack_ns,0.005623
hpu-eco,max_delays_ns,4.943
hpu-eco,period_ns,0.943
hpu-eco,placed_cells_per_synthesized,1.2398
hpu-eco,power_mw,119.084
hpu-eco,setup_slack_ns,-0.40367
hpu-eco,synth_cells,43228
hpu-eco,timed_endpoints,118286
hpu-eco,top_cells_power_mw,24.4729
hpu-eco,wire_length_um,798716
hpu_part,bench_hop_cycles,7
hpu_part,bench_latency_cycles,13
hpu_part,bench_probes_per_cycle,5.752
hpu_part,bench_virus_end_ns,4206.1
hpu_part,bench_virus_reads_per_cycle,8
hpu_part,bench_virus_start_ns,1660
hpu_part,cell_area_um2,3732.06
hpu_part,core_area_um2,14431.6
hpu_part,die_area_um2,14699.6
hpu_part,excepted_endpoints,0
hpu_part,exceptions,7
hpu_part,hold_slack_ns,0.007383
hpu_part,period_ns,0.943
hpu_part,placed_cells_per_synthesized,1.14224
hpu_part,power_mw,18.7768
hpu_part,setup_slack_ns,0.062446
hpu_part,synth_cells,19973
hpu_part,timed_endpoints,47661
hpu_part,wire_length_um,284747
