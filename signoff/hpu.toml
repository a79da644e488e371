include = "signoff/hpu.limits.toml"
design = "designs/hpu.json"
patience = 3                       # the top has about 75,000 cells and four hardened blocks

[files]
synth = "build/hpu/synth.v"
def = "build/hpu/final/hpu.def"
gds = "build/hpu/final/hpu.gds"

# MACROS
# The kit's view of this memory charges 1.345 pJ on both edges of each clock
# pin, whether or not the memory is accessed, and sign-off adds the
# specification's macro power on top of that. The view that sign-off reads
# is the kit's with its internal power removed (scripts/macro_power_view.py),
# so the macro counts with the specification's figure alone.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]
lib = "build/macros/fakeregfile_64x64.lib"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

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

# CLOCKS
# In shift tck is timed on a clock at each clock multiplexer's output, with
# the test clock's period and uncertainty.
[[timing.clock]]
name = "tck_core"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "tck_register"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.028]

# PORTS
# In shift the functional ports keep their budgets, timed on tck.
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.52]
output_ns = [0.0, 0.52]

[[timing.port]]
name = "rp_*"
modes = ["shift"]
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
modes = ["shift"]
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
modes = ["shift"]
reason = "the reset synchronizers are bypassed in test mode and the tester holds the resets inactive while it shifts"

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
reason = "held stable while the acknowledge is up and taken only behind the synchronized acknowledge"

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
# VDD and VSS in a checkerboard. Each bump feeds the M9 straps of its own net
# under its 16 um pad. The sources are written by scripts/bump_sources.py
# from the top's DEF.
[power]
workload = "test=power_virus"
sources.VDD = [
  ["M9", 13.052, 19.710], ["M9", 13.052, 21.710], ["M9", 13.052, 23.710], ["M9", 13.052, 25.710],
  ["M9", 13.052, 27.710], ["M9", 13.052, 29.710], ["M9", 13.052, 31.710], ["M9", 13.052, 33.710],
  ["M9", 13.052, 35.710], ["M9", 13.052, 119.710], ["M9", 13.052, 121.710], ["M9", 13.052, 123.710],
  ["M9", 13.052, 125.710], ["M9", 13.052, 127.710], ["M9", 13.052, 129.710], ["M9", 13.052, 131.710],
  ["M9", 13.052, 133.710], ["M9", 13.052, 135.710], ["M9", 13.052, 219.710], ["M9", 13.052, 221.710],
  ["M9", 13.052, 223.710], ["M9", 13.052, 225.710], ["M9", 13.052, 227.710], ["M9", 13.052, 229.710],
  ["M9", 13.052, 231.710], ["M9", 13.052, 233.710], ["M9", 13.052, 235.710], ["M9", 63.052, 69.710],
  ["M9", 63.052, 71.710], ["M9", 63.052, 73.710], ["M9", 63.052, 75.710], ["M9", 63.052, 77.710],
  ["M9", 63.052, 79.710], ["M9", 63.052, 81.710], ["M9", 63.052, 83.710], ["M9", 63.052, 85.710],
  ["M9", 63.052, 169.710], ["M9", 63.052, 171.710], ["M9", 63.052, 173.710], ["M9", 63.052, 175.710],
  ["M9", 63.052, 177.710], ["M9", 63.052, 179.710], ["M9", 63.052, 181.710], ["M9", 63.052, 183.710],
  ["M9", 63.052, 185.710], ["M9", 113.052, 19.710], ["M9", 113.052, 21.710], ["M9", 113.052, 23.710],
  ["M9", 113.052, 25.710], ["M9", 113.052, 27.710], ["M9", 113.052, 29.710], ["M9", 113.052, 31.710],
  ["M9", 113.052, 33.710], ["M9", 113.052, 35.710], ["M9", 113.052, 119.710], ["M9", 113.052, 121.710],
  ["M9", 113.052, 123.710], ["M9", 113.052, 125.710], ["M9", 113.052, 127.710], ["M9", 113.052, 129.710],
  ["M9", 113.052, 131.710], ["M9", 113.052, 133.710], ["M9", 113.052, 135.710], ["M9", 113.052, 219.710],
  ["M9", 113.052, 221.710], ["M9", 113.052, 223.710], ["M9", 113.052, 225.710], ["M9", 113.052, 227.710],
  ["M9", 113.052, 229.710], ["M9", 113.052, 231.710], ["M9", 113.052, 233.710], ["M9", 113.052, 235.710],
  ["M9", 163.052, 69.710], ["M9", 163.052, 71.710], ["M9", 163.052, 73.710], ["M9", 163.052, 75.710],
  ["M9", 163.052, 77.710], ["M9", 163.052, 79.710], ["M9", 163.052, 81.710], ["M9", 163.052, 83.710],
  ["M9", 163.052, 85.710], ["M9", 163.052, 169.710], ["M9", 163.052, 171.710], ["M9", 163.052, 173.710],
  ["M9", 163.052, 175.710], ["M9", 163.052, 177.710], ["M9", 163.052, 179.710], ["M9", 163.052, 181.710],
  ["M9", 163.052, 183.710], ["M9", 163.052, 185.710], ["M9", 213.052, 19.710], ["M9", 213.052, 21.710],
  ["M9", 213.052, 23.710], ["M9", 213.052, 25.710], ["M9", 213.052, 27.710], ["M9", 213.052, 29.710],
  ["M9", 213.052, 31.710], ["M9", 213.052, 33.710], ["M9", 213.052, 35.710], ["M9", 213.052, 119.710],
  ["M9", 213.052, 121.710], ["M9", 213.052, 123.710], ["M9", 213.052, 125.710], ["M9", 213.052, 127.710],
  ["M9", 213.052, 129.710], ["M9", 213.052, 131.710], ["M9", 213.052, 133.710], ["M9", 213.052, 135.710],
  ["M9", 213.052, 219.710], ["M9", 213.052, 221.710], ["M9", 213.052, 223.710], ["M9", 213.052, 225.710],
  ["M9", 213.052, 227.710], ["M9", 213.052, 229.710], ["M9", 213.052, 231.710], ["M9", 213.052, 233.710],
  ["M9", 213.052, 235.710], ["M9", 263.052, 69.710], ["M9", 263.052, 71.710], ["M9", 263.052, 73.710],
  ["M9", 263.052, 75.710], ["M9", 263.052, 77.710], ["M9", 263.052, 79.710], ["M9", 263.052, 81.710],
  ["M9", 263.052, 83.710], ["M9", 263.052, 85.710], ["M9", 263.052, 169.710], ["M9", 263.052, 171.710],
  ["M9", 263.052, 173.710], ["M9", 263.052, 175.710], ["M9", 263.052, 177.710], ["M9", 263.052, 179.710],
  ["M9", 263.052, 181.710], ["M9", 263.052, 183.710], ["M9", 263.052, 185.710], ["M9", 313.052, 19.710],
  ["M9", 313.052, 21.710], ["M9", 313.052, 23.710], ["M9", 313.052, 25.710], ["M9", 313.052, 27.710],
  ["M9", 313.052, 29.710], ["M9", 313.052, 31.710], ["M9", 313.052, 33.710], ["M9", 313.052, 35.710],
  ["M9", 313.052, 119.710], ["M9", 313.052, 121.710], ["M9", 313.052, 123.710], ["M9", 313.052, 125.710],
  ["M9", 313.052, 127.710], ["M9", 313.052, 129.710], ["M9", 313.052, 131.710], ["M9", 313.052, 133.710],
  ["M9", 313.052, 135.710], ["M9", 313.052, 219.710], ["M9", 313.052, 221.710], ["M9", 313.052, 223.710],
  ["M9", 313.052, 225.710], ["M9", 313.052, 227.710], ["M9", 313.052, 229.710], ["M9", 313.052, 231.710],
  ["M9", 313.052, 233.710], ["M9", 313.052, 235.710],
]
sources.VSS = [
  ["M9", 8.052, 69.710], ["M9", 8.052, 71.710], ["M9", 8.052, 73.710], ["M9", 8.052, 75.710],
  ["M9", 8.052, 77.710], ["M9", 8.052, 79.710], ["M9", 8.052, 81.710], ["M9", 8.052, 83.710],
  ["M9", 8.052, 85.710], ["M9", 8.052, 169.710], ["M9", 8.052, 171.710], ["M9", 8.052, 173.710],
  ["M9", 8.052, 175.710], ["M9", 8.052, 177.710], ["M9", 8.052, 179.710], ["M9", 8.052, 181.710],
  ["M9", 8.052, 183.710], ["M9", 8.052, 185.710], ["M9", 58.052, 19.710], ["M9", 58.052, 21.710],
  ["M9", 58.052, 23.710], ["M9", 58.052, 25.710], ["M9", 58.052, 27.710], ["M9", 58.052, 29.710],
  ["M9", 58.052, 31.710], ["M9", 58.052, 33.710], ["M9", 58.052, 35.710], ["M9", 58.052, 119.710],
  ["M9", 58.052, 121.710], ["M9", 58.052, 123.710], ["M9", 58.052, 125.710], ["M9", 58.052, 127.710],
  ["M9", 58.052, 129.710], ["M9", 58.052, 131.710], ["M9", 58.052, 133.710], ["M9", 58.052, 135.710],
  ["M9", 58.052, 219.710], ["M9", 58.052, 221.710], ["M9", 58.052, 223.710], ["M9", 58.052, 225.710],
  ["M9", 58.052, 227.710], ["M9", 58.052, 229.710], ["M9", 58.052, 231.710], ["M9", 58.052, 233.710],
  ["M9", 58.052, 235.710], ["M9", 108.052, 69.710], ["M9", 108.052, 71.710], ["M9", 108.052, 73.710],
  ["M9", 108.052, 75.710], ["M9", 108.052, 77.710], ["M9", 108.052, 79.710], ["M9", 108.052, 81.710],
  ["M9", 108.052, 83.710], ["M9", 108.052, 85.710], ["M9", 108.052, 169.710], ["M9", 108.052, 171.710],
  ["M9", 108.052, 173.710], ["M9", 108.052, 175.710], ["M9", 108.052, 177.710], ["M9", 108.052, 179.710],
  ["M9", 108.052, 181.710], ["M9", 108.052, 183.710], ["M9", 108.052, 185.710], ["M9", 158.052, 19.710],
  ["M9", 158.052, 21.710], ["M9", 158.052, 23.710], ["M9", 158.052, 25.710], ["M9", 158.052, 27.710],
  ["M9", 158.052, 29.710], ["M9", 158.052, 31.710], ["M9", 158.052, 33.710], ["M9", 158.052, 35.710],
  ["M9", 158.052, 119.710], ["M9", 158.052, 121.710], ["M9", 158.052, 123.710], ["M9", 158.052, 125.710],
  ["M9", 158.052, 127.710], ["M9", 158.052, 129.710], ["M9", 158.052, 131.710], ["M9", 158.052, 133.710],
  ["M9", 158.052, 135.710], ["M9", 158.052, 219.710], ["M9", 158.052, 221.710], ["M9", 158.052, 223.710],
  ["M9", 158.052, 225.710], ["M9", 158.052, 227.710], ["M9", 158.052, 229.710], ["M9", 158.052, 231.710],
  ["M9", 158.052, 233.710], ["M9", 158.052, 235.710], ["M9", 208.052, 69.710], ["M9", 208.052, 71.710],
  ["M9", 208.052, 73.710], ["M9", 208.052, 75.710], ["M9", 208.052, 77.710], ["M9", 208.052, 79.710],
  ["M9", 208.052, 81.710], ["M9", 208.052, 83.710], ["M9", 208.052, 85.710], ["M9", 208.052, 169.710],
  ["M9", 208.052, 171.710], ["M9", 208.052, 173.710], ["M9", 208.052, 175.710], ["M9", 208.052, 177.710],
  ["M9", 208.052, 179.710], ["M9", 208.052, 181.710], ["M9", 208.052, 183.710], ["M9", 208.052, 185.710],
  ["M9", 258.052, 19.710], ["M9", 258.052, 21.710], ["M9", 258.052, 23.710], ["M9", 258.052, 25.710],
  ["M9", 258.052, 27.710], ["M9", 258.052, 29.710], ["M9", 258.052, 31.710], ["M9", 258.052, 33.710],
  ["M9", 258.052, 35.710], ["M9", 258.052, 119.710], ["M9", 258.052, 121.710], ["M9", 258.052, 123.710],
  ["M9", 258.052, 125.710], ["M9", 258.052, 127.710], ["M9", 258.052, 129.710], ["M9", 258.052, 131.710],
  ["M9", 258.052, 133.710], ["M9", 258.052, 135.710], ["M9", 258.052, 219.710], ["M9", 258.052, 221.710],
  ["M9", 258.052, 223.710], ["M9", 258.052, 225.710], ["M9", 258.052, 227.710], ["M9", 258.052, 229.710],
  ["M9", 258.052, 231.710], ["M9", 258.052, 233.710], ["M9", 258.052, 235.710], ["M9", 308.052, 69.710],
  ["M9", 308.052, 71.710], ["M9", 308.052, 73.710], ["M9", 308.052, 75.710], ["M9", 308.052, 77.710],
  ["M9", 308.052, 79.710], ["M9", 308.052, 81.710], ["M9", 308.052, 83.710], ["M9", 308.052, 85.710],
  ["M9", 308.052, 169.710], ["M9", 308.052, 171.710], ["M9", 308.052, 173.710], ["M9", 308.052, 175.710],
  ["M9", 308.052, 177.710], ["M9", 308.052, 179.710], ["M9", 308.052, 181.710], ["M9", 308.052, 183.710],
  ["M9", 308.052, 185.710],
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into the top's 16 chains after the floorplan"
