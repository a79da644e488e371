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
  ["M9", 11.388, 18.225], ["M9", 11.388, 20.225], ["M9", 11.388, 22.225], ["M9", 11.388, 24.225],
  ["M9", 11.388, 26.225], ["M9", 11.388, 28.225], ["M9", 11.388, 30.225], ["M9", 11.388, 32.225],
  ["M9", 11.388, 34.225], ["M9", 11.388, 118.225], ["M9", 11.388, 120.225], ["M9", 11.388, 122.225],
  ["M9", 11.388, 124.225], ["M9", 11.388, 126.225], ["M9", 11.388, 128.225], ["M9", 11.388, 130.225],
  ["M9", 11.388, 132.225], ["M9", 11.388, 134.225], ["M9", 11.388, 218.225], ["M9", 11.388, 220.225],
  ["M9", 11.388, 222.225], ["M9", 11.388, 224.225], ["M9", 11.388, 226.225], ["M9", 11.388, 228.225],
  ["M9", 11.388, 230.225], ["M9", 11.388, 232.225], ["M9", 11.388, 234.225], ["M9", 61.404, 68.225],
  ["M9", 61.404, 70.225], ["M9", 61.404, 72.225], ["M9", 61.404, 74.225], ["M9", 61.404, 76.225],
  ["M9", 61.404, 78.225], ["M9", 61.404, 80.225], ["M9", 61.404, 82.225], ["M9", 61.404, 84.225],
  ["M9", 61.404, 168.225], ["M9", 61.404, 170.225], ["M9", 61.404, 172.225], ["M9", 61.404, 174.225],
  ["M9", 61.404, 176.225], ["M9", 61.404, 178.225], ["M9", 61.404, 180.225], ["M9", 61.404, 182.225],
  ["M9", 61.404, 184.225], ["M9", 111.420, 18.225], ["M9", 111.420, 20.225], ["M9", 111.420, 22.225],
  ["M9", 111.420, 24.225], ["M9", 111.420, 26.225], ["M9", 111.420, 28.225], ["M9", 111.420, 30.225],
  ["M9", 111.420, 32.225], ["M9", 111.420, 34.225], ["M9", 111.420, 118.225], ["M9", 111.420, 120.225],
  ["M9", 111.420, 122.225], ["M9", 111.420, 124.225], ["M9", 111.420, 126.225], ["M9", 111.420, 128.225],
  ["M9", 111.420, 130.225], ["M9", 111.420, 132.225], ["M9", 111.420, 134.225], ["M9", 111.420, 218.225],
  ["M9", 111.420, 220.225], ["M9", 111.420, 222.225], ["M9", 111.420, 224.225], ["M9", 111.420, 226.225],
  ["M9", 111.420, 228.225], ["M9", 111.420, 230.225], ["M9", 111.420, 232.225], ["M9", 111.420, 234.225],
  ["M9", 161.436, 68.225], ["M9", 161.436, 70.225], ["M9", 161.436, 72.225], ["M9", 161.436, 74.225],
  ["M9", 161.436, 76.225], ["M9", 161.436, 78.225], ["M9", 161.436, 80.225], ["M9", 161.436, 82.225],
  ["M9", 161.436, 84.225], ["M9", 161.436, 168.225], ["M9", 161.436, 170.225], ["M9", 161.436, 172.225],
  ["M9", 161.436, 174.225], ["M9", 161.436, 176.225], ["M9", 161.436, 178.225], ["M9", 161.436, 180.225],
  ["M9", 161.436, 182.225], ["M9", 161.436, 184.225], ["M9", 211.452, 18.225], ["M9", 211.452, 20.225],
  ["M9", 211.452, 22.225], ["M9", 211.452, 24.225], ["M9", 211.452, 26.225], ["M9", 211.452, 28.225],
  ["M9", 211.452, 30.225], ["M9", 211.452, 32.225], ["M9", 211.452, 34.225], ["M9", 211.452, 118.225],
  ["M9", 211.452, 120.225], ["M9", 211.452, 122.225], ["M9", 211.452, 124.225], ["M9", 211.452, 126.225],
  ["M9", 211.452, 128.225], ["M9", 211.452, 130.225], ["M9", 211.452, 132.225], ["M9", 211.452, 134.225],
  ["M9", 211.452, 218.225], ["M9", 211.452, 220.225], ["M9", 211.452, 222.225], ["M9", 211.452, 224.225],
  ["M9", 211.452, 226.225], ["M9", 211.452, 228.225], ["M9", 211.452, 230.225], ["M9", 211.452, 232.225],
  ["M9", 211.452, 234.225], ["M9", 261.468, 68.225], ["M9", 261.468, 70.225], ["M9", 261.468, 72.225],
  ["M9", 261.468, 74.225], ["M9", 261.468, 76.225], ["M9", 261.468, 78.225], ["M9", 261.468, 80.225],
  ["M9", 261.468, 82.225], ["M9", 261.468, 84.225], ["M9", 261.468, 168.225], ["M9", 261.468, 170.225],
  ["M9", 261.468, 172.225], ["M9", 261.468, 174.225], ["M9", 261.468, 176.225], ["M9", 261.468, 178.225],
  ["M9", 261.468, 180.225], ["M9", 261.468, 182.225], ["M9", 261.468, 184.225], ["M9", 311.484, 18.225],
  ["M9", 311.484, 20.225], ["M9", 311.484, 22.225], ["M9", 311.484, 24.225], ["M9", 311.484, 26.225],
  ["M9", 311.484, 28.225], ["M9", 311.484, 30.225], ["M9", 311.484, 32.225], ["M9", 311.484, 34.225],
  ["M9", 311.484, 118.225], ["M9", 311.484, 120.225], ["M9", 311.484, 122.225], ["M9", 311.484, 124.225],
  ["M9", 311.484, 126.225], ["M9", 311.484, 128.225], ["M9", 311.484, 130.225], ["M9", 311.484, 132.225],
  ["M9", 311.484, 134.225], ["M9", 311.484, 218.225], ["M9", 311.484, 220.225], ["M9", 311.484, 222.225],
  ["M9", 311.484, 224.225], ["M9", 311.484, 226.225], ["M9", 311.484, 228.225], ["M9", 311.484, 230.225],
  ["M9", 311.484, 232.225], ["M9", 311.484, 234.225],
]
sources.VSS = [
  ["M9", 7.220, 68.225], ["M9", 7.220, 70.225], ["M9", 7.220, 72.225], ["M9", 7.220, 74.225],
  ["M9", 7.220, 76.225], ["M9", 7.220, 78.225], ["M9", 7.220, 80.225], ["M9", 7.220, 82.225],
  ["M9", 7.220, 84.225], ["M9", 15.556, 68.225], ["M9", 15.556, 70.225], ["M9", 15.556, 72.225],
  ["M9", 15.556, 74.225], ["M9", 15.556, 76.225], ["M9", 15.556, 78.225], ["M9", 15.556, 80.225],
  ["M9", 15.556, 82.225], ["M9", 15.556, 84.225], ["M9", 7.220, 168.225], ["M9", 7.220, 170.225],
  ["M9", 7.220, 172.225], ["M9", 7.220, 174.225], ["M9", 7.220, 176.225], ["M9", 7.220, 178.225],
  ["M9", 7.220, 180.225], ["M9", 7.220, 182.225], ["M9", 7.220, 184.225], ["M9", 15.556, 168.225],
  ["M9", 15.556, 170.225], ["M9", 15.556, 172.225], ["M9", 15.556, 174.225], ["M9", 15.556, 176.225],
  ["M9", 15.556, 178.225], ["M9", 15.556, 180.225], ["M9", 15.556, 182.225], ["M9", 15.556, 184.225],
  ["M9", 57.236, 18.225], ["M9", 57.236, 20.225], ["M9", 57.236, 22.225], ["M9", 57.236, 24.225],
  ["M9", 57.236, 26.225], ["M9", 57.236, 28.225], ["M9", 57.236, 30.225], ["M9", 57.236, 32.225],
  ["M9", 57.236, 34.225], ["M9", 65.572, 18.225], ["M9", 65.572, 20.225], ["M9", 65.572, 22.225],
  ["M9", 65.572, 24.225], ["M9", 65.572, 26.225], ["M9", 65.572, 28.225], ["M9", 65.572, 30.225],
  ["M9", 65.572, 32.225], ["M9", 65.572, 34.225], ["M9", 57.236, 118.225], ["M9", 57.236, 120.225],
  ["M9", 57.236, 122.225], ["M9", 57.236, 124.225], ["M9", 57.236, 126.225], ["M9", 57.236, 128.225],
  ["M9", 57.236, 130.225], ["M9", 57.236, 132.225], ["M9", 57.236, 134.225], ["M9", 65.572, 118.225],
  ["M9", 65.572, 120.225], ["M9", 65.572, 122.225], ["M9", 65.572, 124.225], ["M9", 65.572, 126.225],
  ["M9", 65.572, 128.225], ["M9", 65.572, 130.225], ["M9", 65.572, 132.225], ["M9", 65.572, 134.225],
  ["M9", 57.236, 218.225], ["M9", 57.236, 220.225], ["M9", 57.236, 222.225], ["M9", 57.236, 224.225],
  ["M9", 57.236, 226.225], ["M9", 57.236, 228.225], ["M9", 57.236, 230.225], ["M9", 57.236, 232.225],
  ["M9", 57.236, 234.225], ["M9", 65.572, 218.225], ["M9", 65.572, 220.225], ["M9", 65.572, 222.225],
  ["M9", 65.572, 224.225], ["M9", 65.572, 226.225], ["M9", 65.572, 228.225], ["M9", 65.572, 230.225],
  ["M9", 65.572, 232.225], ["M9", 65.572, 234.225], ["M9", 107.252, 68.225], ["M9", 107.252, 70.225],
  ["M9", 107.252, 72.225], ["M9", 107.252, 74.225], ["M9", 107.252, 76.225], ["M9", 107.252, 78.225],
  ["M9", 107.252, 80.225], ["M9", 107.252, 82.225], ["M9", 107.252, 84.225], ["M9", 115.588, 68.225],
  ["M9", 115.588, 70.225], ["M9", 115.588, 72.225], ["M9", 115.588, 74.225], ["M9", 115.588, 76.225],
  ["M9", 115.588, 78.225], ["M9", 115.588, 80.225], ["M9", 115.588, 82.225], ["M9", 115.588, 84.225],
  ["M9", 107.252, 168.225], ["M9", 107.252, 170.225], ["M9", 107.252, 172.225], ["M9", 107.252, 174.225],
  ["M9", 107.252, 176.225], ["M9", 107.252, 178.225], ["M9", 107.252, 180.225], ["M9", 107.252, 182.225],
  ["M9", 107.252, 184.225], ["M9", 115.588, 168.225], ["M9", 115.588, 170.225], ["M9", 115.588, 172.225],
  ["M9", 115.588, 174.225], ["M9", 115.588, 176.225], ["M9", 115.588, 178.225], ["M9", 115.588, 180.225],
  ["M9", 115.588, 182.225], ["M9", 115.588, 184.225], ["M9", 157.268, 18.225], ["M9", 157.268, 20.225],
  ["M9", 157.268, 22.225], ["M9", 157.268, 24.225], ["M9", 157.268, 26.225], ["M9", 157.268, 28.225],
  ["M9", 157.268, 30.225], ["M9", 157.268, 32.225], ["M9", 157.268, 34.225], ["M9", 165.604, 18.225],
  ["M9", 165.604, 20.225], ["M9", 165.604, 22.225], ["M9", 165.604, 24.225], ["M9", 165.604, 26.225],
  ["M9", 165.604, 28.225], ["M9", 165.604, 30.225], ["M9", 165.604, 32.225], ["M9", 165.604, 34.225],
  ["M9", 157.268, 118.225], ["M9", 157.268, 120.225], ["M9", 157.268, 122.225], ["M9", 157.268, 124.225],
  ["M9", 157.268, 126.225], ["M9", 157.268, 128.225], ["M9", 157.268, 130.225], ["M9", 157.268, 132.225],
  ["M9", 157.268, 134.225], ["M9", 165.604, 118.225], ["M9", 165.604, 120.225], ["M9", 165.604, 122.225],
  ["M9", 165.604, 124.225], ["M9", 165.604, 126.225], ["M9", 165.604, 128.225], ["M9", 165.604, 130.225],
  ["M9", 165.604, 132.225], ["M9", 165.604, 134.225], ["M9", 157.268, 218.225], ["M9", 157.268, 220.225],
  ["M9", 157.268, 222.225], ["M9", 157.268, 224.225], ["M9", 157.268, 226.225], ["M9", 157.268, 228.225],
  ["M9", 157.268, 230.225], ["M9", 157.268, 232.225], ["M9", 157.268, 234.225], ["M9", 165.604, 218.225],
  ["M9", 165.604, 220.225], ["M9", 165.604, 222.225], ["M9", 165.604, 224.225], ["M9", 165.604, 226.225],
  ["M9", 165.604, 228.225], ["M9", 165.604, 230.225], ["M9", 165.604, 232.225], ["M9", 165.604, 234.225],
  ["M9", 207.284, 68.225], ["M9", 207.284, 70.225], ["M9", 207.284, 72.225], ["M9", 207.284, 74.225],
  ["M9", 207.284, 76.225], ["M9", 207.284, 78.225], ["M9", 207.284, 80.225], ["M9", 207.284, 82.225],
  ["M9", 207.284, 84.225], ["M9", 215.620, 68.225], ["M9", 215.620, 70.225], ["M9", 215.620, 72.225],
  ["M9", 215.620, 74.225], ["M9", 215.620, 76.225], ["M9", 215.620, 78.225], ["M9", 215.620, 80.225],
  ["M9", 215.620, 82.225], ["M9", 215.620, 84.225], ["M9", 207.284, 168.225], ["M9", 207.284, 170.225],
  ["M9", 207.284, 172.225], ["M9", 207.284, 174.225], ["M9", 207.284, 176.225], ["M9", 207.284, 178.225],
  ["M9", 207.284, 180.225], ["M9", 207.284, 182.225], ["M9", 207.284, 184.225], ["M9", 215.620, 168.225],
  ["M9", 215.620, 170.225], ["M9", 215.620, 172.225], ["M9", 215.620, 174.225], ["M9", 215.620, 176.225],
  ["M9", 215.620, 178.225], ["M9", 215.620, 180.225], ["M9", 215.620, 182.225], ["M9", 215.620, 184.225],
  ["M9", 257.300, 18.225], ["M9", 257.300, 20.225], ["M9", 257.300, 22.225], ["M9", 257.300, 24.225],
  ["M9", 257.300, 26.225], ["M9", 257.300, 28.225], ["M9", 257.300, 30.225], ["M9", 257.300, 32.225],
  ["M9", 257.300, 34.225], ["M9", 265.636, 18.225], ["M9", 265.636, 20.225], ["M9", 265.636, 22.225],
  ["M9", 265.636, 24.225], ["M9", 265.636, 26.225], ["M9", 265.636, 28.225], ["M9", 265.636, 30.225],
  ["M9", 265.636, 32.225], ["M9", 265.636, 34.225], ["M9", 257.300, 118.225], ["M9", 257.300, 120.225],
  ["M9", 257.300, 122.225], ["M9", 257.300, 124.225], ["M9", 257.300, 126.225], ["M9", 257.300, 128.225],
  ["M9", 257.300, 130.225], ["M9", 257.300, 132.225], ["M9", 257.300, 134.225], ["M9", 265.636, 118.225],
  ["M9", 265.636, 120.225], ["M9", 265.636, 122.225], ["M9", 265.636, 124.225], ["M9", 265.636, 126.225],
  ["M9", 265.636, 128.225], ["M9", 265.636, 130.225], ["M9", 265.636, 132.225], ["M9", 265.636, 134.225],
  ["M9", 257.300, 218.225], ["M9", 257.300, 220.225], ["M9", 257.300, 222.225], ["M9", 257.300, 224.225],
  ["M9", 257.300, 226.225], ["M9", 257.300, 228.225], ["M9", 257.300, 230.225], ["M9", 257.300, 232.225],
  ["M9", 257.300, 234.225], ["M9", 265.636, 218.225], ["M9", 265.636, 220.225], ["M9", 265.636, 222.225],
  ["M9", 265.636, 224.225], ["M9", 265.636, 226.225], ["M9", 265.636, 228.225], ["M9", 265.636, 230.225],
  ["M9", 265.636, 232.225], ["M9", 265.636, 234.225], ["M9", 307.316, 68.225], ["M9", 307.316, 70.225],
  ["M9", 307.316, 72.225], ["M9", 307.316, 74.225], ["M9", 307.316, 76.225], ["M9", 307.316, 78.225],
  ["M9", 307.316, 80.225], ["M9", 307.316, 82.225], ["M9", 307.316, 84.225], ["M9", 315.652, 68.225],
  ["M9", 315.652, 70.225], ["M9", 315.652, 72.225], ["M9", 315.652, 74.225], ["M9", 315.652, 76.225],
  ["M9", 315.652, 78.225], ["M9", 315.652, 80.225], ["M9", 315.652, 82.225], ["M9", 315.652, 84.225],
  ["M9", 307.316, 168.225], ["M9", 307.316, 170.225], ["M9", 307.316, 172.225], ["M9", 307.316, 174.225],
  ["M9", 307.316, 176.225], ["M9", 307.316, 178.225], ["M9", 307.316, 180.225], ["M9", 307.316, 182.225],
  ["M9", 307.316, 184.225], ["M9", 315.652, 168.225], ["M9", 315.652, 170.225], ["M9", 315.652, 172.225],
  ["M9", 315.652, 174.225], ["M9", 315.652, 176.225], ["M9", 315.652, 178.225], ["M9", 315.652, 180.225],
  ["M9", 315.652, 182.225], ["M9", 315.652, 184.225],
]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into the top's 16 chains after the floorplan"
