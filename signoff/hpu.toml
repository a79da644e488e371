include = "signoff/hpu.limits.toml"
design = "designs/hpu.json"
patience = 3                       # the top has about 75,000 cells and four hardened blocks

[files]
synth = "build/hpu/synth.v"
def = "build/hpu/final/hpu.def"
gds = "build/hpu/final/hpu.gds"

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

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
from = ["core_rst_early_n"]
modes = ["func", "mbist"]
to = ["u_regport.u_core_reset_sync.*", "u_tap.u_core_reset_sync.*"]
reason = "the core reset state enters the register port and the TAP through reset synchronizers that assert at once"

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
# The supply enters at one bump array on a 50 um pitch, VDD and VSS in a
# checkerboard. Each bump feeds the M9 strap of its own net over a 16 um
# footprint, written by scripts/bump_sources.py from the top's DEF.
[power]
workload = "test=power_virus"
sources.VDD = [
  ["M9", 24.952, 18.360], ["M9", 24.952, 20.360], ["M9", 24.952, 22.360], ["M9", 24.952, 24.360],
  ["M9", 24.952, 26.360], ["M9", 24.952, 28.360], ["M9", 24.952, 30.360], ["M9", 24.952, 32.360],
  ["M9", 24.952, 34.360], ["M9", 24.952, 118.360], ["M9", 24.952, 120.360], ["M9", 24.952, 122.360],
  ["M9", 24.952, 124.360], ["M9", 24.952, 126.360], ["M9", 24.952, 128.360], ["M9", 24.952, 130.360],
  ["M9", 24.952, 132.360], ["M9", 24.952, 134.360], ["M9", 24.952, 218.360], ["M9", 24.952, 220.360],
  ["M9", 24.952, 222.360], ["M9", 24.952, 224.360], ["M9", 24.952, 226.360], ["M9", 24.952, 228.360],
  ["M9", 24.952, 230.360], ["M9", 24.952, 232.360], ["M9", 24.952, 234.360], ["M9", 74.952, 68.360],
  ["M9", 74.952, 70.360], ["M9", 74.952, 72.360], ["M9", 74.952, 74.360], ["M9", 74.952, 76.360],
  ["M9", 74.952, 78.360], ["M9", 74.952, 80.360], ["M9", 74.952, 82.360], ["M9", 74.952, 84.360],
  ["M9", 74.952, 168.360], ["M9", 74.952, 170.360], ["M9", 74.952, 172.360], ["M9", 74.952, 174.360],
  ["M9", 74.952, 176.360], ["M9", 74.952, 178.360], ["M9", 74.952, 180.360], ["M9", 74.952, 182.360],
  ["M9", 74.952, 184.360], ["M9", 124.952, 18.360], ["M9", 124.952, 20.360], ["M9", 124.952, 22.360],
  ["M9", 124.952, 24.360], ["M9", 124.952, 26.360], ["M9", 124.952, 28.360], ["M9", 124.952, 30.360],
  ["M9", 124.952, 32.360], ["M9", 124.952, 34.360], ["M9", 124.952, 118.360], ["M9", 124.952, 120.360],
  ["M9", 124.952, 122.360], ["M9", 124.952, 124.360], ["M9", 124.952, 126.360], ["M9", 124.952, 128.360],
  ["M9", 124.952, 130.360], ["M9", 124.952, 132.360], ["M9", 124.952, 134.360], ["M9", 124.952, 218.360],
  ["M9", 124.952, 220.360], ["M9", 124.952, 222.360], ["M9", 124.952, 224.360], ["M9", 124.952, 226.360],
  ["M9", 124.952, 228.360], ["M9", 124.952, 230.360], ["M9", 124.952, 232.360], ["M9", 124.952, 234.360],
  ["M9", 174.952, 68.360], ["M9", 174.952, 70.360], ["M9", 174.952, 72.360], ["M9", 174.952, 74.360],
  ["M9", 174.952, 76.360], ["M9", 174.952, 78.360], ["M9", 174.952, 80.360], ["M9", 174.952, 82.360],
  ["M9", 174.952, 84.360], ["M9", 174.952, 168.360], ["M9", 174.952, 170.360], ["M9", 174.952, 172.360],
  ["M9", 174.952, 174.360], ["M9", 174.952, 176.360], ["M9", 174.952, 178.360], ["M9", 174.952, 180.360],
  ["M9", 174.952, 182.360], ["M9", 174.952, 184.360], ["M9", 224.952, 18.360], ["M9", 224.952, 20.360],
  ["M9", 224.952, 22.360], ["M9", 224.952, 24.360], ["M9", 224.952, 26.360], ["M9", 224.952, 28.360],
  ["M9", 224.952, 30.360], ["M9", 224.952, 32.360], ["M9", 224.952, 34.360], ["M9", 224.952, 118.360],
  ["M9", 224.952, 120.360], ["M9", 224.952, 122.360], ["M9", 224.952, 124.360], ["M9", 224.952, 126.360],
  ["M9", 224.952, 128.360], ["M9", 224.952, 130.360], ["M9", 224.952, 132.360], ["M9", 224.952, 134.360],
  ["M9", 224.952, 218.360], ["M9", 224.952, 220.360], ["M9", 224.952, 222.360], ["M9", 224.952, 224.360],
  ["M9", 224.952, 226.360], ["M9", 224.952, 228.360], ["M9", 224.952, 230.360], ["M9", 224.952, 232.360],
  ["M9", 224.952, 234.360], ["M9", 274.952, 68.360], ["M9", 274.952, 70.360], ["M9", 274.952, 72.360],
  ["M9", 274.952, 74.360], ["M9", 274.952, 76.360], ["M9", 274.952, 78.360], ["M9", 274.952, 80.360],
  ["M9", 274.952, 82.360], ["M9", 274.952, 84.360], ["M9", 274.952, 168.360], ["M9", 274.952, 170.360],
  ["M9", 274.952, 172.360], ["M9", 274.952, 174.360], ["M9", 274.952, 176.360], ["M9", 274.952, 178.360],
  ["M9", 274.952, 180.360], ["M9", 274.952, 182.360], ["M9", 274.952, 184.360],
]
sources.VSS = [
  ["M9", 27.552, 68.360], ["M9", 27.552, 70.360], ["M9", 27.552, 72.360], ["M9", 27.552, 74.360],
  ["M9", 27.552, 76.360], ["M9", 27.552, 78.360], ["M9", 27.552, 80.360], ["M9", 27.552, 82.360],
  ["M9", 27.552, 84.360], ["M9", 27.552, 168.360], ["M9", 27.552, 170.360], ["M9", 27.552, 172.360],
  ["M9", 27.552, 174.360], ["M9", 27.552, 176.360], ["M9", 27.552, 178.360], ["M9", 27.552, 180.360],
  ["M9", 27.552, 182.360], ["M9", 27.552, 184.360], ["M9", 77.552, 18.360], ["M9", 77.552, 20.360],
  ["M9", 77.552, 22.360], ["M9", 77.552, 24.360], ["M9", 77.552, 26.360], ["M9", 77.552, 28.360],
  ["M9", 77.552, 30.360], ["M9", 77.552, 32.360], ["M9", 77.552, 34.360], ["M9", 77.552, 118.360],
  ["M9", 77.552, 120.360], ["M9", 77.552, 122.360], ["M9", 77.552, 124.360], ["M9", 77.552, 126.360],
  ["M9", 77.552, 128.360], ["M9", 77.552, 130.360], ["M9", 77.552, 132.360], ["M9", 77.552, 134.360],
  ["M9", 77.552, 218.360], ["M9", 77.552, 220.360], ["M9", 77.552, 222.360], ["M9", 77.552, 224.360],
  ["M9", 77.552, 226.360], ["M9", 77.552, 228.360], ["M9", 77.552, 230.360], ["M9", 77.552, 232.360],
  ["M9", 77.552, 234.360], ["M9", 127.552, 68.360], ["M9", 127.552, 70.360], ["M9", 127.552, 72.360],
  ["M9", 127.552, 74.360], ["M9", 127.552, 76.360], ["M9", 127.552, 78.360], ["M9", 127.552, 80.360],
  ["M9", 127.552, 82.360], ["M9", 127.552, 84.360], ["M9", 127.552, 168.360], ["M9", 127.552, 170.360],
  ["M9", 127.552, 172.360], ["M9", 127.552, 174.360], ["M9", 127.552, 176.360], ["M9", 127.552, 178.360],
  ["M9", 127.552, 180.360], ["M9", 127.552, 182.360], ["M9", 127.552, 184.360], ["M9", 177.552, 18.360],
  ["M9", 177.552, 20.360], ["M9", 177.552, 22.360], ["M9", 177.552, 24.360], ["M9", 177.552, 26.360],
  ["M9", 177.552, 28.360], ["M9", 177.552, 30.360], ["M9", 177.552, 32.360], ["M9", 177.552, 34.360],
  ["M9", 177.552, 118.360], ["M9", 177.552, 120.360], ["M9", 177.552, 122.360], ["M9", 177.552, 124.360],
  ["M9", 177.552, 126.360], ["M9", 177.552, 128.360], ["M9", 177.552, 130.360], ["M9", 177.552, 132.360],
  ["M9", 177.552, 134.360], ["M9", 177.552, 218.360], ["M9", 177.552, 220.360], ["M9", 177.552, 222.360],
  ["M9", 177.552, 224.360], ["M9", 177.552, 226.360], ["M9", 177.552, 228.360], ["M9", 177.552, 230.360],
  ["M9", 177.552, 232.360], ["M9", 177.552, 234.360], ["M9", 227.552, 68.360], ["M9", 227.552, 70.360],
  ["M9", 227.552, 72.360], ["M9", 227.552, 74.360], ["M9", 227.552, 76.360], ["M9", 227.552, 78.360],
  ["M9", 227.552, 80.360], ["M9", 227.552, 82.360], ["M9", 227.552, 84.360], ["M9", 227.552, 168.360],
  ["M9", 227.552, 170.360], ["M9", 227.552, 172.360], ["M9", 227.552, 174.360], ["M9", 227.552, 176.360],
  ["M9", 227.552, 178.360], ["M9", 227.552, 180.360], ["M9", 227.552, 182.360], ["M9", 227.552, 184.360],
  ["M9", 277.552, 18.360], ["M9", 277.552, 20.360], ["M9", 277.552, 22.360], ["M9", 277.552, 24.360],
  ["M9", 277.552, 26.360], ["M9", 277.552, 28.360], ["M9", 277.552, 30.360], ["M9", 277.552, 32.360],
  ["M9", 277.552, 34.360], ["M9", 277.552, 118.360], ["M9", 277.552, 120.360], ["M9", 277.552, 122.360],
  ["M9", 277.552, 124.360], ["M9", 277.552, 126.360], ["M9", 277.552, 128.360], ["M9", 277.552, 130.360],
  ["M9", 277.552, 132.360], ["M9", 277.552, 134.360], ["M9", 277.552, 218.360], ["M9", 277.552, 220.360],
  ["M9", 277.552, 222.360], ["M9", 277.552, 224.360], ["M9", 277.552, 226.360], ["M9", 277.552, 228.360],
  ["M9", 277.552, 230.360], ["M9", 277.552, 232.360], ["M9", 277.552, 234.360],
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into the top's 16 chains after the floorplan"
