include = "signoff/estampie.limits.toml"
design = "designs/estampie.json"

[files]
synth = "build/estampie/1_synth.v"
def = "build/estampie/6_eco.def"
gds = "build/estampie/estampie.gds"

[[mode]]
name = "func"
sdc = ["constraints/estampie_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/estampie_shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["models/sram_activity_pkg.sv", "models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "lane"
lef = "build/lane/lane.lef"
lib = { slow = "build/lane/lane_ss.lib", typical = "build/lane/lane_tt.lib", fast = "build/lane/lane_ff.lib" }
gds = "build/lane/lane.gds"

# PORTS BEYOND THE LOCKED LIMITS
# Scan pins in func and the functional pins in shift keep the budgets of their links.
# In shift scan_en is timed like scan_in.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "prim_*"
modes = ["shift"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

# CROSSINGS
# In shift both roots carry scan_clk and the reset synchronizers are bypassed, so the
# raw resets reach the flops there. Their entry comes first in that mode.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "ring_rst_n"]
reason = "with test_mode at 1 the reset pins bypass their synchronizers and act on the flops directly; they are held static while the chains shift and during capture"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.acknowledge_q", "u_config_crossing.need_q", "u_config_crossing.request_q", "u_status_crossing.acknowledge_q", "u_status_crossing.request_q"]
reason = "request, acknowledge and need of the two handshakes between clk and ring_clk, each into its own two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_status_crossing.held_q"]
to = ["u_reg_ring.prim_count_q", "u_reg_ring.status_q", "u_reg_ring.tile_count_q"]
reason = "status words held on the clk side while the request is up; the ring side loads them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.held_q"]
to = ["u_config_crossing.config_q"]
reason = "configuration held on the ring side while the request is up; the clk side loads it only after its synchronized request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_q", "u_ring_reset_sync.second_q"]
reason = "ring reset, asserted at once and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n"]
to = ["u_prim_reset_sync.first_q", "u_prim_reset_sync.second_q", "u_res_reset_sync.first_q", "u_res_reset_sync.second_q", "u_reset_sync.first_q", "u_reset_sync.second_q"]
reason = "clk reset, asserted at once and released through the two-stage reset synchronizers of the core and of the prim_ and res_ handshakes"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "the assertion passes the synchronizers' asynchronous clear at once, as the interface specification requires; release comes only from their second stage on the clock, so the registers and clock gate enables that it reaches see the asynchronous edge only while they are being reset"

# POWER
# Feed points where the bumps land on the M9 mesh, written by the floorplan.
[power.sources]
VDD = [
  ["M9", 46.070, 24.165],
  ["M9", 46.070, 28.165],
  ["M9", 46.070, 32.165],
  ["M9", 46.070, 36.165],
  ["M9", 39.820, 24.165],
  ["M9", 39.820, 28.165],
  ["M9", 39.820, 32.165],
  ["M9", 39.820, 36.165],
  ["M9", 46.070, 124.165],
  ["M9", 46.070, 128.165],
  ["M9", 46.070, 132.165],
  ["M9", 46.070, 136.165],
  ["M9", 39.820, 124.165],
  ["M9", 39.820, 128.165],
  ["M9", 39.820, 132.165],
  ["M9", 39.820, 136.165],
  ["M9", 96.070, 74.165],
  ["M9", 96.070, 78.165],
  ["M9", 96.070, 82.165],
  ["M9", 96.070, 86.165],
  ["M9", 89.820, 74.165],
  ["M9", 89.820, 78.165],
  ["M9", 89.820, 82.165],
  ["M9", 89.820, 86.165],
  ["M9", 96.070, 174.165],
  ["M9", 96.070, 178.165],
  ["M9", 96.070, 182.165],
  ["M9", 96.070, 186.165],
  ["M9", 89.820, 174.165],
  ["M9", 89.820, 178.165],
  ["M9", 89.820, 182.165],
  ["M9", 89.820, 186.165],
  ["M9", 146.070, 24.165],
  ["M9", 146.070, 28.165],
  ["M9", 146.070, 32.165],
  ["M9", 146.070, 36.165],
  ["M9", 139.820, 24.165],
  ["M9", 139.820, 28.165],
  ["M9", 139.820, 32.165],
  ["M9", 139.820, 36.165],
  ["M9", 146.070, 124.165],
  ["M9", 146.070, 128.165],
  ["M9", 146.070, 132.165],
  ["M9", 146.070, 136.165],
  ["M9", 139.820, 124.165],
  ["M9", 139.820, 128.165],
  ["M9", 139.820, 132.165],
  ["M9", 139.820, 136.165],
  ["M9", 196.070, 74.165],
  ["M9", 196.070, 78.165],
  ["M9", 196.070, 82.165],
  ["M9", 196.070, 86.165],
  ["M9", 189.820, 74.165],
  ["M9", 189.820, 78.165],
  ["M9", 189.820, 82.165],
  ["M9", 189.820, 86.165],
  ["M9", 196.070, 174.165],
  ["M9", 196.070, 178.165],
  ["M9", 196.070, 182.165],
  ["M9", 196.070, 186.165],
  ["M9", 189.820, 174.165],
  ["M9", 189.820, 178.165],
  ["M9", 189.820, 182.165],
  ["M9", 189.820, 186.165],
  ["M9", 246.070, 24.165],
  ["M9", 246.070, 28.165],
  ["M9", 246.070, 32.165],
  ["M9", 246.070, 36.165],
  ["M9", 239.820, 24.165],
  ["M9", 239.820, 28.165],
  ["M9", 239.820, 32.165],
  ["M9", 239.820, 36.165],
  ["M9", 246.070, 124.165],
  ["M9", 246.070, 128.165],
  ["M9", 246.070, 132.165],
  ["M9", 246.070, 136.165],
  ["M9", 239.820, 124.165],
  ["M9", 239.820, 128.165],
  ["M9", 239.820, 132.165],
  ["M9", 239.820, 136.165],
  ["M9", 296.070, 74.165],
  ["M9", 296.070, 78.165],
  ["M9", 296.070, 82.165],
  ["M9", 296.070, 86.165],
  ["M9", 289.820, 74.165],
  ["M9", 289.820, 78.165],
  ["M9", 289.820, 82.165],
  ["M9", 289.820, 86.165],
  ["M9", 296.070, 174.165],
  ["M9", 296.070, 178.165],
  ["M9", 296.070, 182.165],
  ["M9", 296.070, 186.165],
  ["M9", 289.820, 174.165],
  ["M9", 289.820, 178.165],
  ["M9", 289.820, 182.165],
  ["M9", 289.820, 186.165],
  ["M9", 346.070, 24.165],
  ["M9", 346.070, 28.165],
  ["M9", 346.070, 32.165],
  ["M9", 346.070, 36.165],
  ["M9", 339.820, 24.165],
  ["M9", 339.820, 28.165],
  ["M9", 339.820, 32.165],
  ["M9", 339.820, 36.165],
  ["M9", 346.070, 124.165],
  ["M9", 346.070, 128.165],
  ["M9", 346.070, 132.165],
  ["M9", 346.070, 136.165],
  ["M9", 339.820, 124.165],
  ["M9", 339.820, 128.165],
  ["M9", 339.820, 132.165],
  ["M9", 339.820, 136.165],
  ["M9", 396.070, 74.165],
  ["M9", 396.070, 78.165],
  ["M9", 396.070, 82.165],
  ["M9", 396.070, 86.165],
  ["M9", 389.820, 74.165],
  ["M9", 389.820, 78.165],
  ["M9", 389.820, 82.165],
  ["M9", 389.820, 86.165],
  ["M9", 396.070, 174.165],
  ["M9", 396.070, 178.165],
  ["M9", 396.070, 182.165],
  ["M9", 396.070, 186.165],
  ["M9", 389.820, 174.165],
  ["M9", 389.820, 178.165],
  ["M9", 389.820, 182.165],
  ["M9", 389.820, 186.165],
  ["M9", 446.070, 24.165],
  ["M9", 446.070, 28.165],
  ["M9", 446.070, 32.165],
  ["M9", 446.070, 36.165],
  ["M9", 439.820, 24.165],
  ["M9", 439.820, 28.165],
  ["M9", 439.820, 32.165],
  ["M9", 439.820, 36.165],
  ["M9", 446.070, 124.165],
  ["M9", 446.070, 128.165],
  ["M9", 446.070, 132.165],
  ["M9", 446.070, 136.165],
  ["M9", 439.820, 124.165],
  ["M9", 439.820, 128.165],
  ["M9", 439.820, 132.165],
  ["M9", 439.820, 136.165],
]
VSS = [
  ["M9", 42.945, 74.165],
  ["M9", 42.945, 78.165],
  ["M9", 42.945, 82.165],
  ["M9", 42.945, 86.165],
  ["M9", 36.695, 74.165],
  ["M9", 36.695, 78.165],
  ["M9", 36.695, 82.165],
  ["M9", 36.695, 86.165],
  ["M9", 42.945, 174.165],
  ["M9", 42.945, 178.165],
  ["M9", 42.945, 182.165],
  ["M9", 42.945, 186.165],
  ["M9", 36.695, 174.165],
  ["M9", 36.695, 178.165],
  ["M9", 36.695, 182.165],
  ["M9", 36.695, 186.165],
  ["M9", 92.945, 24.165],
  ["M9", 92.945, 28.165],
  ["M9", 92.945, 32.165],
  ["M9", 92.945, 36.165],
  ["M9", 86.695, 24.165],
  ["M9", 86.695, 28.165],
  ["M9", 86.695, 32.165],
  ["M9", 86.695, 36.165],
  ["M9", 92.945, 124.165],
  ["M9", 92.945, 128.165],
  ["M9", 92.945, 132.165],
  ["M9", 92.945, 136.165],
  ["M9", 86.695, 124.165],
  ["M9", 86.695, 128.165],
  ["M9", 86.695, 132.165],
  ["M9", 86.695, 136.165],
  ["M9", 142.945, 74.165],
  ["M9", 142.945, 78.165],
  ["M9", 142.945, 82.165],
  ["M9", 142.945, 86.165],
  ["M9", 136.695, 74.165],
  ["M9", 136.695, 78.165],
  ["M9", 136.695, 82.165],
  ["M9", 136.695, 86.165],
  ["M9", 142.945, 174.165],
  ["M9", 142.945, 178.165],
  ["M9", 142.945, 182.165],
  ["M9", 142.945, 186.165],
  ["M9", 136.695, 174.165],
  ["M9", 136.695, 178.165],
  ["M9", 136.695, 182.165],
  ["M9", 136.695, 186.165],
  ["M9", 192.945, 24.165],
  ["M9", 192.945, 28.165],
  ["M9", 192.945, 32.165],
  ["M9", 192.945, 36.165],
  ["M9", 186.695, 24.165],
  ["M9", 186.695, 28.165],
  ["M9", 186.695, 32.165],
  ["M9", 186.695, 36.165],
  ["M9", 192.945, 124.165],
  ["M9", 192.945, 128.165],
  ["M9", 192.945, 132.165],
  ["M9", 192.945, 136.165],
  ["M9", 186.695, 124.165],
  ["M9", 186.695, 128.165],
  ["M9", 186.695, 132.165],
  ["M9", 186.695, 136.165],
  ["M9", 242.945, 74.165],
  ["M9", 242.945, 78.165],
  ["M9", 242.945, 82.165],
  ["M9", 242.945, 86.165],
  ["M9", 236.695, 74.165],
  ["M9", 236.695, 78.165],
  ["M9", 236.695, 82.165],
  ["M9", 236.695, 86.165],
  ["M9", 242.945, 174.165],
  ["M9", 242.945, 178.165],
  ["M9", 242.945, 182.165],
  ["M9", 242.945, 186.165],
  ["M9", 236.695, 174.165],
  ["M9", 236.695, 178.165],
  ["M9", 236.695, 182.165],
  ["M9", 236.695, 186.165],
  ["M9", 292.945, 24.165],
  ["M9", 292.945, 28.165],
  ["M9", 292.945, 32.165],
  ["M9", 292.945, 36.165],
  ["M9", 286.695, 24.165],
  ["M9", 286.695, 28.165],
  ["M9", 286.695, 32.165],
  ["M9", 286.695, 36.165],
  ["M9", 292.945, 124.165],
  ["M9", 292.945, 128.165],
  ["M9", 292.945, 132.165],
  ["M9", 292.945, 136.165],
  ["M9", 286.695, 124.165],
  ["M9", 286.695, 128.165],
  ["M9", 286.695, 132.165],
  ["M9", 286.695, 136.165],
  ["M9", 342.945, 74.165],
  ["M9", 342.945, 78.165],
  ["M9", 342.945, 82.165],
  ["M9", 342.945, 86.165],
  ["M9", 336.695, 74.165],
  ["M9", 336.695, 78.165],
  ["M9", 336.695, 82.165],
  ["M9", 336.695, 86.165],
  ["M9", 342.945, 174.165],
  ["M9", 342.945, 178.165],
  ["M9", 342.945, 182.165],
  ["M9", 342.945, 186.165],
  ["M9", 336.695, 174.165],
  ["M9", 336.695, 178.165],
  ["M9", 336.695, 182.165],
  ["M9", 336.695, 186.165],
  ["M9", 392.945, 24.165],
  ["M9", 392.945, 28.165],
  ["M9", 392.945, 32.165],
  ["M9", 392.945, 36.165],
  ["M9", 386.695, 24.165],
  ["M9", 386.695, 28.165],
  ["M9", 386.695, 32.165],
  ["M9", 386.695, 36.165],
  ["M9", 392.945, 124.165],
  ["M9", 392.945, 128.165],
  ["M9", 392.945, 132.165],
  ["M9", 392.945, 136.165],
  ["M9", 386.695, 124.165],
  ["M9", 386.695, 128.165],
  ["M9", 386.695, 132.165],
  ["M9", 386.695, 136.165],
  ["M9", 442.945, 74.165],
  ["M9", 442.945, 78.165],
  ["M9", 442.945, 82.165],
  ["M9", 442.945, 86.165],
  ["M9", 436.695, 74.165],
  ["M9", 436.695, 78.165],
  ["M9", 436.695, 82.165],
  ["M9", 436.695, 86.165],
  ["M9", 442.945, 174.165],
  ["M9", 442.945, 178.165],
  ["M9", 442.945, 182.165],
  ["M9", 442.945, 186.165],
  ["M9", 436.695, 174.165],
  ["M9", 436.695, 178.165],
  ["M9", 436.695, 182.165],
  ["M9", 436.695, 186.165],
]
