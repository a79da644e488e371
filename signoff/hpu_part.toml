include = "signoff/hpu_part.limits.toml"
design = "designs/hpu_part.json"

[files]
synth = "build/hpu_part/synth.v"
def = "build/hpu_part/final/hpu_part.def"
gds = "build/hpu_part/final/hpu_part.gds"

# MACROS
# The kit's view of this memory charges 1.345 pJ on both edges of each clock
# pin, whether or not the memory is accessed, and sign-off adds the
# specification's macro power on top of that. The view that sign-off reads
# is the kit's with its internal power removed (scripts/macro_power_view.py),
# so the macro counts with the specification's figure alone.
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]
lib = "build/macros/fakeram_256x128.lib"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hpu_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpu_part_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hpu_part_mbist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hpu_part_capture.sdc"]

# CLOCKS
# In capture the top's clock multiplexer puts the test clock on core_clk, as
# in shift, with the test clock's period and uncertainty.
[[timing.clock]]
name = "tck"
modes = ["capture"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The top launches every data and slow input from a flop, so an input changes
# no earlier than 40 ps after the mean clock (constraints, port budgets).
[[timing.port]]
name = "bc_*"
input_ns = [0.04, 0.6]

[[timing.port]]
name = "rsp_*"
output_ns = [0.0, 0.6]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.04, 0.6]

[[timing.port]]
name = "part_id"
input_ns = [0.04, 0.6]

[[timing.port]]
name = "clear_*"
input_ns = [0.04, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "mbist_*"
input_ns = [0.04, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# BENCHES
# Requests that wait in a bank while MBIST owns it come only from the
# partition's own ports, because the top drains the unit first.
[[extra_bench]]
top = "hpu_part_tb"
files = ["tb/cells/ICGx1_ASAP7_75t_R.v", "tb/hpu_part_tb.sv"]
plusargs = ["+test=blocked", "+test=rotation"]

# Requests in another partition's quarter are never answered.
[[extra_bench]]
top = "hpu_part_foreign_tb"
files = ["tb/cells/ICGx1_ASAP7_75t_R.v", "tb/hpu_part_foreign_tb.sv"]
plusargs = ["+test=foreign"]

# POWER
[power]
workload = "test=power_virus"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode belongs to the port list that all four partitions share with the top; the partition has no test-mode logic, because its scan flops and clock gates take scan_en alone"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains after the floorplan"

# RELEASE 1.2 TARGETS
# The project's own targets, not the specification's. The cell count leaves
# out the 180 spare cells that the place stage adds (its spare_cells figure).
# The partition's RTL is that of release 1.1, so its synthesized count is
# unchanged. Its power at the power virus may not rise above release 1.1's
# 19.80 mW.
[[goal]]
figure = "placed_cells_per_synthesized"
value = "(placed_cells - 180) / synth_cells"
max = 1.15

[[goal]]
figure = "power_mw"
max = 19.80
