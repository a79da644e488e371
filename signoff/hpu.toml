include = "signoff/hpu.limits.toml"
design = "designs/hpu.json"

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
[power]
workload = "test=power_virus"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into the top's 16 chains after the floorplan"
