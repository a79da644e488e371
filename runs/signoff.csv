name,figure,value
hpu,bench_hop_cycles,7
hpu,bench_latency_cycles,13
hpu,bench_probes_per_cycle,5.752
hpu,bench_virus_end_ns,4206.1
hpu,bench_virus_reads_per_cycle,8
hpu,bench_virus_start_ns,1660
hpu,cell_area_um2,9595.23
hpu,core_area_um2,83613.4
hpu,die_area_um2,86084.5
hpu,excepted_endpoints,1568
hpu,exceptions,20
hpu,hold_slack_ns,0.00479
hpu,max_delays_ns,4.943
hpu,period_ns,0.943
hpu,power_mw,127.604
hpu,setup_slack_ns,0.040275
hpu,synth_cells,41514
hpu,timed_endpoints,79928
hpu,wire_length_um,779947
hpu_part,bench_hop_cycles,7
hpu_part,bench_latency_cycles,13
hpu_part,bench_probes_per_cycle,5.752
hpu_part,bench_virus_end_ns,4206.1
hpu_part,bench_virus_reads_per_cycle,8
hpu_part,bench_virus_start_ns,1660
hpu_part,cell_area_um2,3897.58
hpu_part,core_area_um2,14431.6
hpu_part,die_area_um2,14699.6
hpu_part,excepted_endpoints,0
hpu_part,exceptions,6
hpu_part,hold_slack_ns,0.00658
hpu_part,period_ns,0.943
hpu_part,power_mw,19.8865
hpu_part,setup_slack_ns,0.053907
hpu_part,synth_cells,20063
hpu_part,timed_endpoints,31983
hpu_part,wire_length_um,280917
