name,figure,value
hpu,bench_hop_cycles,7
hpu,bench_latency_cycles,13
hpu,bench_probes_per_cycle,5.752
hpu,bench_virus_end_ns,4206.1
hpu,bench_virus_reads_per_cycle,8
hpu,bench_virus_start_ns,1660
hpu,cell_area_um2,8591.43
hpu,core_area_um2,83613.4
hpu,die_area_um2,86084.5
hpu,excepted_endpoints,2848
hpu,exceptions,21
hpu,hold_slack_ns,0.005408
hpu,max_delays_ns,4.943
hpu,period_ns,0.943
hpu,placed_cells_per_synthesized,1.23588
hpu,power_mw,119.072
hpu,setup_slack_ns,0.032402
hpu,synth_cells,43365
hpu,timed_endpoints,118286
hpu,top_cells_power_mw,24.4611
hpu,wire_length_um,794813
hpu_part,bench_hop_cycles,7
hpu_part,bench_latency_cycles,13
hpu_part,bench_probes_per_cycle,5.752
hpu_part,bench_virus_end_ns,4206.1
hpu_part,bench_virus_reads_per_cycle,8
hpu_part,bench_virus_start_ns,1660
hpu_part,cell_area_um2,3749.96
hpu_part,core_area_um2,14431.6
hpu_part,die_area_um2,14699.6
hpu_part,excepted_endpoints,0
hpu_part,exceptions,7
hpu_part,hold_slack_ns,0.007858
hpu_part,period_ns,0.943
hpu_part,placed_cells_per_synthesized,1.14624
hpu_part,power_mw,18.7001
hpu_part,setup_slack_ns,0.036126
hpu_part,synth_cells,20063
hpu_part,timed_endpoints,47661
hpu_part,wire_length_um,278117
