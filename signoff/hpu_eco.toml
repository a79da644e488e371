include = "signoff/hpu.limits.toml"
name = "hpu-eco"
design = "build/hpu_eco/src/designs/hpu.json"
patience = 3                       # the top has about 75,000 cells and four hardened blocks

[files]
synth = "build/hpu_eco/synth.v"
def = "build/hpu_eco/final/hpu.def"
gds = "build/hpu_eco/final/hpu.gds"

# MACROS
# The kit's view of this memory charges 1.345 pJ on both edges of each clock
# pin, whether or not the memory is accessed, and sign-off adds the
# specification's macro power on top of that. The view that sign-off reads
# is the kit's with its internal power removed (scripts/macro_power_view.py),
# so the macro counts with the specification's figure alone.
[[macro]]
name = "fakeregfile_64x64"
model = ["build/hpu_eco/src/tb/macros/fakeregfile_64x64.v"]
lib = "build/macros/fakeregfile_64x64.lib"

[[macro]]
name = "fakeram_256x128"
model = ["build/hpu_eco/src/tb/macros/fakeram_256x128.v"]

[[macro]]
name = "hpu_part"
lef = "build/hpu_part/views/hpu_part.lef"
gds = "build/hpu_part/final/hpu_part.gds"
lib = { slow = "build/hpu_part/views/hpu_part_slow.lib", typical = "build/hpu_part/views/hpu_part_typical.lib", fast = "build/hpu_part/views/hpu_part_fast.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hpu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpu_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/hpu_mbist.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/hpu_capture.sdc"]

# CLOCKS
# In shift and capture tck is timed on a clock at each clock multiplexer's
# output, with the test clock's period and uncertainty.
[[timing.clock]]
name = "tck_core"
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "tck_register"
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

# PORTS
# In shift and capture the functional ports keep their budgets, timed on tck.
[[timing.port]]
name = "in_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "out_*"
modes = ["shift", "capture"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "rp_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "tms"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "tdi"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["rp_wdata[3]", "rp_wdata[4]", "rp_wdata[5]", "rp_wdata[6]", "rp_wdata[7]", "rp_wdata[8]",
         "rp_wdata[9]", "rp_wdata[10]", "rp_wdata[11]", "rp_wdata[12]", "rp_wdata[13]", "rp_wdata[14]",
         "rp_wdata[15]", "rp_wdata[16]", "rp_wdata[17]", "rp_wdata[18]", "rp_wdata[19]", "rp_wdata[20]",
         "rp_wdata[21]", "rp_wdata[22]", "rp_wdata[23]", "rp_wdata[24]", "rp_wdata[25]", "rp_wdata[26]",
         "rp_wdata[27]", "rp_wdata[28]", "rp_wdata[29]", "rp_wdata[30]", "rp_wdata[31]"]
reason = "a write uses CONTROL bit 0 and STATUS bits 1 and 2 only, and the interface ignores the other write data bits"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n", "trst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously from outside, released through a reset synchronizer of each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "reg_rst_n", "trst_n"]
modes = ["shift", "capture"]
reason = "the reset synchronizers are bypassed in test mode and the tester holds the resets inactive through shift and capture"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage[1]"]
modes = ["func", "mbist"]
reason = "the core's reset state enters the register port and the TAP through reset synchronizers of their own clocks, which assert at once and release after two edges"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.request"]
reason = "register port request, held until acknowledged"

[[crossing]]
scheme = "qualified"
from = ["u_regport.request_write", "u_regport.request_address", "u_regport.request_data"]
reason = "held stable while the request is up and taken only behind the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
reason = "register acknowledge, held until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_regs.acknowledge_data"]
reason = "loaded only before the acknowledge rises and never reset, so held stable while the acknowledge is up, through a core reset too, and taken only behind the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start_request"]
reason = "MBIST start request from the TAP, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.start_acknowledge", "u_mbist.status_busy", "u_mbist.done_flag"]
reason = "MBIST handshake and status into the TAP, each a level held for many test clock cycles"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail_map"]
reason = "stable while the done flag is set, and captured by the TAP only behind the synchronized done flag"

# POWER
# The supply enters at one bump array on a 50 um pitch, centred on the die,
# VDD and VSS in a checkerboard, 7 x 6 bumps on the 322.704 x 266.760 um
# die. Each bump feeds the M9 straps of its own net under its 16 um pad.
# The sources are written by scripts/bump_sources.py from the top's DEF.
[power]
workload = "test=power_virus"
sources.VDD = [
  ["M9", 13.052, 0.380], ["M9", 13.052, 2.380], ["M9", 13.052, 4.380], ["M9", 13.052, 6.380],
  ["M9", 13.052, 8.380], ["M9", 13.052, 10.380], ["M9", 13.052, 12.380], ["M9", 13.052, 14.380],
  ["M9", 13.052, 16.380], ["M9", 13.052, 100.380], ["M9", 13.052, 102.380], ["M9", 13.052, 104.380],
  ["M9", 13.052, 106.380], ["M9", 13.052, 108.380], ["M9", 13.052, 110.380], ["M9", 13.052, 112.380],
  ["M9", 13.052, 114.380], ["M9", 13.052, 116.380], ["M9", 13.052, 200.380], ["M9", 13.052, 202.380],
  ["M9", 13.052, 204.380], ["M9", 13.052, 206.380], ["M9", 13.052, 208.380], ["M9", 13.052, 210.380],
  ["M9", 13.052, 212.380], ["M9", 13.052, 214.380], ["M9", 13.052, 216.380], ["M9", 63.052, 50.380],
  ["M9", 63.052, 52.380], ["M9", 63.052, 54.380], ["M9", 63.052, 56.380], ["M9", 63.052, 58.380],
  ["M9", 63.052, 60.380], ["M9", 63.052, 62.380], ["M9", 63.052, 64.380], ["M9", 63.052, 66.380],
  ["M9", 63.052, 150.380], ["M9", 63.052, 152.380], ["M9", 63.052, 154.380], ["M9", 63.052, 156.380],
  ["M9", 63.052, 158.380], ["M9", 63.052, 160.380], ["M9", 63.052, 162.380], ["M9", 63.052, 164.380],
  ["M9", 63.052, 166.380], ["M9", 63.052, 250.380], ["M9", 63.052, 252.380], ["M9", 63.052, 254.380],
  ["M9", 63.052, 256.380], ["M9", 63.052, 258.380], ["M9", 63.052, 260.380], ["M9", 63.052, 262.380],
  ["M9", 63.052, 264.380], ["M9", 63.052, 266.380], ["M9", 113.052, 0.380], ["M9", 113.052, 2.380],
  ["M9", 113.052, 4.380], ["M9", 113.052, 6.380], ["M9", 113.052, 8.380], ["M9", 113.052, 10.380],
  ["M9", 113.052, 12.380], ["M9", 113.052, 14.380], ["M9", 113.052, 16.380], ["M9", 113.052, 100.380],
  ["M9", 113.052, 102.380], ["M9", 113.052, 104.380], ["M9", 113.052, 106.380], ["M9", 113.052, 108.380],
  ["M9", 113.052, 110.380], ["M9", 113.052, 112.380], ["M9", 113.052, 114.380], ["M9", 113.052, 116.380],
  ["M9", 113.052, 200.380], ["M9", 113.052, 202.380], ["M9", 113.052, 204.380], ["M9", 113.052, 206.380],
  ["M9", 113.052, 208.380], ["M9", 113.052, 210.380], ["M9", 113.052, 212.380], ["M9", 113.052, 214.380],
  ["M9", 113.052, 216.380], ["M9", 163.052, 50.380], ["M9", 163.052, 52.380], ["M9", 163.052, 54.380],
  ["M9", 163.052, 56.380], ["M9", 163.052, 58.380], ["M9", 163.052, 60.380], ["M9", 163.052, 62.380],
  ["M9", 163.052, 64.380], ["M9", 163.052, 66.380], ["M9", 163.052, 150.380], ["M9", 163.052, 152.380],
  ["M9", 163.052, 154.380], ["M9", 163.052, 156.380], ["M9", 163.052, 158.380], ["M9", 163.052, 160.380],
  ["M9", 163.052, 162.380], ["M9", 163.052, 164.380], ["M9", 163.052, 166.380], ["M9", 163.052, 250.380],
  ["M9", 163.052, 252.380], ["M9", 163.052, 254.380], ["M9", 163.052, 256.380], ["M9", 163.052, 258.380],
  ["M9", 163.052, 260.380], ["M9", 163.052, 262.380], ["M9", 163.052, 264.380], ["M9", 163.052, 266.380],
  ["M9", 213.052, 0.380], ["M9", 213.052, 2.380], ["M9", 213.052, 4.380], ["M9", 213.052, 6.380],
  ["M9", 213.052, 8.380], ["M9", 213.052, 10.380], ["M9", 213.052, 12.380], ["M9", 213.052, 14.380],
  ["M9", 213.052, 16.380], ["M9", 213.052, 100.380], ["M9", 213.052, 102.380], ["M9", 213.052, 104.380],
  ["M9", 213.052, 106.380], ["M9", 213.052, 108.380], ["M9", 213.052, 110.380], ["M9", 213.052, 112.380],
  ["M9", 213.052, 114.380], ["M9", 213.052, 116.380], ["M9", 213.052, 200.380], ["M9", 213.052, 202.380],
  ["M9", 213.052, 204.380], ["M9", 213.052, 206.380], ["M9", 213.052, 208.380], ["M9", 213.052, 210.380],
  ["M9", 213.052, 212.380], ["M9", 213.052, 214.380], ["M9", 213.052, 216.380], ["M9", 263.052, 50.380],
  ["M9", 263.052, 52.380], ["M9", 263.052, 54.380], ["M9", 263.052, 56.380], ["M9", 263.052, 58.380],
  ["M9", 263.052, 60.380], ["M9", 263.052, 62.380], ["M9", 263.052, 64.380], ["M9", 263.052, 66.380],
  ["M9", 263.052, 150.380], ["M9", 263.052, 152.380], ["M9", 263.052, 154.380], ["M9", 263.052, 156.380],
  ["M9", 263.052, 158.380], ["M9", 263.052, 160.380], ["M9", 263.052, 162.380], ["M9", 263.052, 164.380],
  ["M9", 263.052, 166.380], ["M9", 263.052, 250.380], ["M9", 263.052, 252.380], ["M9", 263.052, 254.380],
  ["M9", 263.052, 256.380], ["M9", 263.052, 258.380], ["M9", 263.052, 260.380], ["M9", 263.052, 262.380],
  ["M9", 263.052, 264.380], ["M9", 263.052, 266.380], ["M9", 313.052, 0.380], ["M9", 313.052, 2.380],
  ["M9", 313.052, 4.380], ["M9", 313.052, 6.380], ["M9", 313.052, 8.380], ["M9", 313.052, 10.380],
  ["M9", 313.052, 12.380], ["M9", 313.052, 14.380], ["M9", 313.052, 16.380], ["M9", 313.052, 100.380],
  ["M9", 313.052, 102.380], ["M9", 313.052, 104.380], ["M9", 313.052, 106.380], ["M9", 313.052, 108.380],
  ["M9", 313.052, 110.380], ["M9", 313.052, 112.380], ["M9", 313.052, 114.380], ["M9", 313.052, 116.380],
  ["M9", 313.052, 200.380], ["M9", 313.052, 202.380], ["M9", 313.052, 204.380], ["M9", 313.052, 206.380],
  ["M9", 313.052, 208.380], ["M9", 313.052, 210.380], ["M9", 313.052, 212.380], ["M9", 313.052, 214.380],
  ["M9", 313.052, 216.380],
]
sources.VSS = [
  ["M9", 8.052, 50.380], ["M9", 8.052, 52.380], ["M9", 8.052, 54.380], ["M9", 8.052, 56.380],
  ["M9", 8.052, 58.380], ["M9", 8.052, 60.380], ["M9", 8.052, 62.380], ["M9", 8.052, 64.380],
  ["M9", 8.052, 66.380], ["M9", 8.052, 150.380], ["M9", 8.052, 152.380], ["M9", 8.052, 154.380],
  ["M9", 8.052, 156.380], ["M9", 8.052, 158.380], ["M9", 8.052, 160.380], ["M9", 8.052, 162.380],
  ["M9", 8.052, 164.380], ["M9", 8.052, 166.380], ["M9", 8.052, 250.380], ["M9", 8.052, 252.380],
  ["M9", 8.052, 254.380], ["M9", 8.052, 256.380], ["M9", 8.052, 258.380], ["M9", 8.052, 260.380],
  ["M9", 8.052, 262.380], ["M9", 8.052, 264.380], ["M9", 8.052, 266.380], ["M9", 58.052, 0.380],
  ["M9", 58.052, 2.380], ["M9", 58.052, 4.380], ["M9", 58.052, 6.380], ["M9", 58.052, 8.380],
  ["M9", 58.052, 10.380], ["M9", 58.052, 12.380], ["M9", 58.052, 14.380], ["M9", 58.052, 16.380],
  ["M9", 58.052, 100.380], ["M9", 58.052, 102.380], ["M9", 58.052, 104.380], ["M9", 58.052, 106.380],
  ["M9", 58.052, 108.380], ["M9", 58.052, 110.380], ["M9", 58.052, 112.380], ["M9", 58.052, 114.380],
  ["M9", 58.052, 116.380], ["M9", 58.052, 200.380], ["M9", 58.052, 202.380], ["M9", 58.052, 204.380],
  ["M9", 58.052, 206.380], ["M9", 58.052, 208.380], ["M9", 58.052, 210.380], ["M9", 58.052, 212.380],
  ["M9", 58.052, 214.380], ["M9", 58.052, 216.380], ["M9", 108.052, 50.380], ["M9", 108.052, 52.380],
  ["M9", 108.052, 54.380], ["M9", 108.052, 56.380], ["M9", 108.052, 58.380], ["M9", 108.052, 60.380],
  ["M9", 108.052, 62.380], ["M9", 108.052, 64.380], ["M9", 108.052, 66.380], ["M9", 108.052, 150.380],
  ["M9", 108.052, 152.380], ["M9", 108.052, 154.380], ["M9", 108.052, 156.380], ["M9", 108.052, 158.380],
  ["M9", 108.052, 160.380], ["M9", 108.052, 162.380], ["M9", 108.052, 164.380], ["M9", 108.052, 166.380],
  ["M9", 108.052, 250.380], ["M9", 108.052, 252.380], ["M9", 108.052, 254.380], ["M9", 108.052, 256.380],
  ["M9", 108.052, 258.380], ["M9", 108.052, 260.380], ["M9", 108.052, 262.380], ["M9", 108.052, 264.380],
  ["M9", 108.052, 266.380], ["M9", 158.052, 0.380], ["M9", 158.052, 2.380], ["M9", 158.052, 4.380],
  ["M9", 158.052, 6.380], ["M9", 158.052, 8.380], ["M9", 158.052, 10.380], ["M9", 158.052, 12.380],
  ["M9", 158.052, 14.380], ["M9", 158.052, 16.380], ["M9", 158.052, 100.380], ["M9", 158.052, 102.380],
  ["M9", 158.052, 104.380], ["M9", 158.052, 106.380], ["M9", 158.052, 108.380], ["M9", 158.052, 110.380],
  ["M9", 158.052, 112.380], ["M9", 158.052, 114.380], ["M9", 158.052, 116.380], ["M9", 158.052, 200.380],
  ["M9", 158.052, 202.380], ["M9", 158.052, 204.380], ["M9", 158.052, 206.380], ["M9", 158.052, 208.380],
  ["M9", 158.052, 210.380], ["M9", 158.052, 212.380], ["M9", 158.052, 214.380], ["M9", 158.052, 216.380],
  ["M9", 208.052, 50.380], ["M9", 208.052, 52.380], ["M9", 208.052, 54.380], ["M9", 208.052, 56.380],
  ["M9", 208.052, 58.380], ["M9", 208.052, 60.380], ["M9", 208.052, 62.380], ["M9", 208.052, 64.380],
  ["M9", 208.052, 66.380], ["M9", 208.052, 150.380], ["M9", 208.052, 152.380], ["M9", 208.052, 154.380],
  ["M9", 208.052, 156.380], ["M9", 208.052, 158.380], ["M9", 208.052, 160.380], ["M9", 208.052, 162.380],
  ["M9", 208.052, 164.380], ["M9", 208.052, 166.380], ["M9", 208.052, 250.380], ["M9", 208.052, 252.380],
  ["M9", 208.052, 254.380], ["M9", 208.052, 256.380], ["M9", 208.052, 258.380], ["M9", 208.052, 260.380],
  ["M9", 208.052, 262.380], ["M9", 208.052, 264.380], ["M9", 208.052, 266.380], ["M9", 258.052, 0.380],
  ["M9", 258.052, 2.380], ["M9", 258.052, 4.380], ["M9", 258.052, 6.380], ["M9", 258.052, 8.380],
  ["M9", 258.052, 10.380], ["M9", 258.052, 12.380], ["M9", 258.052, 14.380], ["M9", 258.052, 16.380],
  ["M9", 258.052, 100.380], ["M9", 258.052, 102.380], ["M9", 258.052, 104.380], ["M9", 258.052, 106.380],
  ["M9", 258.052, 108.380], ["M9", 258.052, 110.380], ["M9", 258.052, 112.380], ["M9", 258.052, 114.380],
  ["M9", 258.052, 116.380], ["M9", 258.052, 200.380], ["M9", 258.052, 202.380], ["M9", 258.052, 204.380],
  ["M9", 258.052, 206.380], ["M9", 258.052, 208.380], ["M9", 258.052, 210.380], ["M9", 258.052, 212.380],
  ["M9", 258.052, 214.380], ["M9", 258.052, 216.380], ["M9", 308.052, 50.380], ["M9", 308.052, 52.380],
  ["M9", 308.052, 54.380], ["M9", 308.052, 56.380], ["M9", 308.052, 58.380], ["M9", 308.052, 60.380],
  ["M9", 308.052, 62.380], ["M9", 308.052, 64.380], ["M9", 308.052, 66.380], ["M9", 308.052, 150.380],
  ["M9", 308.052, 152.380], ["M9", 308.052, 154.380], ["M9", 308.052, 156.380], ["M9", 308.052, 158.380],
  ["M9", 308.052, 160.380], ["M9", 308.052, 162.380], ["M9", 308.052, 164.380], ["M9", 308.052, 166.380],
  ["M9", 308.052, 250.380], ["M9", 308.052, 252.380], ["M9", 308.052, 254.380], ["M9", 308.052, 256.380],
  ["M9", 308.052, 258.380], ["M9", 308.052, 260.380], ["M9", 308.052, 262.380], ["M9", 308.052, 264.380],
  ["M9", 308.052, 266.380],
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into the top's 16 chains after the floorplan"

# FROZEN LAYOUT
# The ECO starts from top-28's final layout and changes metal only: no cell
# is added, removed, moved or resized, fill included, and the ports, pins,
# outline and clock tree stay. The layers listed keep release 1.2's shapes.
# M1 to M7 change: M1 only by the new vias into the cells' pins, and M6, M7,
# V5 and V6 on the changed nets that had wires there (runs/eco_hpu.rst,
# Layers).
[frozen]
start = "build/hpu/final/hpu.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["M8", "M9", "V7", "V8", "V9"]

# RELEASE 1.3 TARGETS
# The project's own targets for the ECO, not the specification's. Cells are
# counted as in release 1.2, whose spare count (504) stays the same, since
# the spares in use keep their names. The die's power at the power virus of
# the patched bench stays within the project's 122 mW. The top's cells drew
# 24.46 mW in release 1.2 (top-28); the ECO may add what its 100 spare
# gates and the newly toggling bit 57 draw, at most 0.40 mW (doc/plan.rst,
# Metal-only ECO of release 1.3).
[[goal]]
figure = "placed_cells_per_synthesized"
value = "(placed_cells - 504) / synth_cells"
max = 1.30

[[goal]]
figure = "power_mw"
max = 122.0

[[goal]]
figure = "top_cells_power_mw"
value = "power_mw - macro_power_mw"
max = 24.86

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
