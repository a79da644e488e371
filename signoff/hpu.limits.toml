# Villanelle-HPU top level: the specification's targets
kind = "block"
kit = "asap7"
cells = 34000                      # twice the top's own estimate of 17,000 cells

[limits]
ir_drop_pct = 2.0                  # top share, 2.5% at 1.25 x power-virus power

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
workload = "test=power_virus"
macro_mw.fakeregfile_64x64 = 1.0   # IR model, accessed every cycle

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "tck"
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "in_*"                      # key side; in_ready takes the same budget outward
modes = ["func", "mbist"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "out_*"                     # result writer across the die; out_ready takes the same budget inward
modes = ["func", "mbist"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "rp_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_probes_per_cycle"  # uniform keys at half table load
min = 5.0

[[goal]]
figure = "bench_latency_cycles"    # key to result without bank contention
max = 20

[[goal]]
figure = "bench_hop_cycles"        # each further chain hop
max = 10

[[goal]]
figure = "die_area_um2"            # die with four partitions at 54% utilization, 11.7 um channels, spine and trunk strip
max = 87500
