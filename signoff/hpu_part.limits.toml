# Villanelle-HPU bank partition: the specification's targets
kind = "block"
kit = "asap7"
cells = 40000                      # twice the partition's own estimate of 20,000 cells

[limits]
ir_drop_pct = 0.4                  # partition share, 0.5% at 1.25 x power-virus power

[routing]
top_layer = "M6"
top_supply_layer = "M7"

[power]
workload = "test=power_virus"
macro_mw.fakeram_256x128 = 3.0     # IR model, accessed every cycle

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "tck"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

[[goal]]
figure = "die_area_um2"            # outline at 54% utilization of the final layout's 3,912 um2 of cells, about 1.6:1
max = 15000
