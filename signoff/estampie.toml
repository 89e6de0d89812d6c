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
# Feed points where the bumps land on the M9 straps, written by the floorplan.
[power.sources]
VDD = [
  ["M9", 34.797, 24.165],
  ["M9", 34.797, 28.165],
  ["M9", 34.797, 32.165],
  ["M9", 34.797, 36.165],
  ["M9", 39.130, 24.165],
  ["M9", 39.130, 28.165],
  ["M9", 39.130, 32.165],
  ["M9", 39.130, 36.165],
  ["M9", 34.797, 124.165],
  ["M9", 34.797, 128.165],
  ["M9", 34.797, 132.165],
  ["M9", 34.797, 136.165],
  ["M9", 39.130, 124.165],
  ["M9", 39.130, 128.165],
  ["M9", 39.130, 132.165],
  ["M9", 39.130, 136.165],
  ["M9", 84.797, 74.165],
  ["M9", 84.797, 78.165],
  ["M9", 84.797, 82.165],
  ["M9", 84.797, 86.165],
  ["M9", 89.130, 74.165],
  ["M9", 89.130, 78.165],
  ["M9", 89.130, 82.165],
  ["M9", 89.130, 86.165],
  ["M9", 84.797, 174.165],
  ["M9", 84.797, 178.165],
  ["M9", 84.797, 182.165],
  ["M9", 84.797, 186.165],
  ["M9", 89.130, 174.165],
  ["M9", 89.130, 178.165],
  ["M9", 89.130, 182.165],
  ["M9", 89.130, 186.165],
  ["M9", 134.797, 24.165],
  ["M9", 134.797, 28.165],
  ["M9", 134.797, 32.165],
  ["M9", 134.797, 36.165],
  ["M9", 139.130, 24.165],
  ["M9", 139.130, 28.165],
  ["M9", 139.130, 32.165],
  ["M9", 139.130, 36.165],
  ["M9", 134.797, 124.165],
  ["M9", 134.797, 128.165],
  ["M9", 134.797, 132.165],
  ["M9", 134.797, 136.165],
  ["M9", 139.130, 124.165],
  ["M9", 139.130, 128.165],
  ["M9", 139.130, 132.165],
  ["M9", 139.130, 136.165],
  ["M9", 184.797, 74.165],
  ["M9", 184.797, 78.165],
  ["M9", 184.797, 82.165],
  ["M9", 184.797, 86.165],
  ["M9", 189.130, 74.165],
  ["M9", 189.130, 78.165],
  ["M9", 189.130, 82.165],
  ["M9", 189.130, 86.165],
  ["M9", 184.797, 174.165],
  ["M9", 184.797, 178.165],
  ["M9", 184.797, 182.165],
  ["M9", 184.797, 186.165],
  ["M9", 189.130, 174.165],
  ["M9", 189.130, 178.165],
  ["M9", 189.130, 182.165],
  ["M9", 189.130, 186.165],
  ["M9", 234.797, 24.165],
  ["M9", 234.797, 28.165],
  ["M9", 234.797, 32.165],
  ["M9", 234.797, 36.165],
  ["M9", 239.130, 24.165],
  ["M9", 239.130, 28.165],
  ["M9", 239.130, 32.165],
  ["M9", 239.130, 36.165],
  ["M9", 234.797, 124.165],
  ["M9", 234.797, 128.165],
  ["M9", 234.797, 132.165],
  ["M9", 234.797, 136.165],
  ["M9", 239.130, 124.165],
  ["M9", 239.130, 128.165],
  ["M9", 239.130, 132.165],
  ["M9", 239.130, 136.165],
  ["M9", 284.797, 74.165],
  ["M9", 284.797, 78.165],
  ["M9", 284.797, 82.165],
  ["M9", 284.797, 86.165],
  ["M9", 289.130, 74.165],
  ["M9", 289.130, 78.165],
  ["M9", 289.130, 82.165],
  ["M9", 289.130, 86.165],
  ["M9", 284.797, 174.165],
  ["M9", 284.797, 178.165],
  ["M9", 284.797, 182.165],
  ["M9", 284.797, 186.165],
  ["M9", 289.130, 174.165],
  ["M9", 289.130, 178.165],
  ["M9", 289.130, 182.165],
  ["M9", 289.130, 186.165],
  ["M9", 334.797, 24.165],
  ["M9", 334.797, 28.165],
  ["M9", 334.797, 32.165],
  ["M9", 334.797, 36.165],
  ["M9", 339.130, 24.165],
  ["M9", 339.130, 28.165],
  ["M9", 339.130, 32.165],
  ["M9", 339.130, 36.165],
  ["M9", 334.797, 124.165],
  ["M9", 334.797, 128.165],
  ["M9", 334.797, 132.165],
  ["M9", 334.797, 136.165],
  ["M9", 339.130, 124.165],
  ["M9", 339.130, 128.165],
  ["M9", 339.130, 132.165],
  ["M9", 339.130, 136.165],
  ["M9", 384.797, 74.165],
  ["M9", 384.797, 78.165],
  ["M9", 384.797, 82.165],
  ["M9", 384.797, 86.165],
  ["M9", 389.130, 74.165],
  ["M9", 389.130, 78.165],
  ["M9", 389.130, 82.165],
  ["M9", 389.130, 86.165],
  ["M9", 384.797, 174.165],
  ["M9", 384.797, 178.165],
  ["M9", 384.797, 182.165],
  ["M9", 384.797, 186.165],
  ["M9", 389.130, 174.165],
  ["M9", 389.130, 178.165],
  ["M9", 389.130, 182.165],
  ["M9", 389.130, 186.165],
  ["M9", 434.797, 24.165],
  ["M9", 434.797, 28.165],
  ["M9", 434.797, 32.165],
  ["M9", 434.797, 36.165],
  ["M9", 439.130, 24.165],
  ["M9", 439.130, 28.165],
  ["M9", 439.130, 32.165],
  ["M9", 439.130, 36.165],
  ["M9", 434.797, 124.165],
  ["M9", 434.797, 128.165],
  ["M9", 434.797, 132.165],
  ["M9", 434.797, 136.165],
  ["M9", 439.130, 124.165],
  ["M9", 439.130, 128.165],
  ["M9", 439.130, 132.165],
  ["M9", 439.130, 136.165],
]
VSS = [
  ["M9", 47.963, 74.165],
  ["M9", 47.963, 78.165],
  ["M9", 47.963, 82.165],
  ["M9", 47.963, 86.165],
  ["M9", 43.630, 74.165],
  ["M9", 43.630, 78.165],
  ["M9", 43.630, 82.165],
  ["M9", 43.630, 86.165],
  ["M9", 47.963, 174.165],
  ["M9", 47.963, 178.165],
  ["M9", 47.963, 182.165],
  ["M9", 47.963, 186.165],
  ["M9", 43.630, 174.165],
  ["M9", 43.630, 178.165],
  ["M9", 43.630, 182.165],
  ["M9", 43.630, 186.165],
  ["M9", 97.963, 24.165],
  ["M9", 97.963, 28.165],
  ["M9", 97.963, 32.165],
  ["M9", 97.963, 36.165],
  ["M9", 93.630, 24.165],
  ["M9", 93.630, 28.165],
  ["M9", 93.630, 32.165],
  ["M9", 93.630, 36.165],
  ["M9", 97.963, 124.165],
  ["M9", 97.963, 128.165],
  ["M9", 97.963, 132.165],
  ["M9", 97.963, 136.165],
  ["M9", 93.630, 124.165],
  ["M9", 93.630, 128.165],
  ["M9", 93.630, 132.165],
  ["M9", 93.630, 136.165],
  ["M9", 147.963, 74.165],
  ["M9", 147.963, 78.165],
  ["M9", 147.963, 82.165],
  ["M9", 147.963, 86.165],
  ["M9", 143.630, 74.165],
  ["M9", 143.630, 78.165],
  ["M9", 143.630, 82.165],
  ["M9", 143.630, 86.165],
  ["M9", 147.963, 174.165],
  ["M9", 147.963, 178.165],
  ["M9", 147.963, 182.165],
  ["M9", 147.963, 186.165],
  ["M9", 143.630, 174.165],
  ["M9", 143.630, 178.165],
  ["M9", 143.630, 182.165],
  ["M9", 143.630, 186.165],
  ["M9", 197.963, 24.165],
  ["M9", 197.963, 28.165],
  ["M9", 197.963, 32.165],
  ["M9", 197.963, 36.165],
  ["M9", 193.630, 24.165],
  ["M9", 193.630, 28.165],
  ["M9", 193.630, 32.165],
  ["M9", 193.630, 36.165],
  ["M9", 197.963, 124.165],
  ["M9", 197.963, 128.165],
  ["M9", 197.963, 132.165],
  ["M9", 197.963, 136.165],
  ["M9", 193.630, 124.165],
  ["M9", 193.630, 128.165],
  ["M9", 193.630, 132.165],
  ["M9", 193.630, 136.165],
  ["M9", 247.963, 74.165],
  ["M9", 247.963, 78.165],
  ["M9", 247.963, 82.165],
  ["M9", 247.963, 86.165],
  ["M9", 243.630, 74.165],
  ["M9", 243.630, 78.165],
  ["M9", 243.630, 82.165],
  ["M9", 243.630, 86.165],
  ["M9", 247.963, 174.165],
  ["M9", 247.963, 178.165],
  ["M9", 247.963, 182.165],
  ["M9", 247.963, 186.165],
  ["M9", 243.630, 174.165],
  ["M9", 243.630, 178.165],
  ["M9", 243.630, 182.165],
  ["M9", 243.630, 186.165],
  ["M9", 297.963, 24.165],
  ["M9", 297.963, 28.165],
  ["M9", 297.963, 32.165],
  ["M9", 297.963, 36.165],
  ["M9", 293.630, 24.165],
  ["M9", 293.630, 28.165],
  ["M9", 293.630, 32.165],
  ["M9", 293.630, 36.165],
  ["M9", 297.963, 124.165],
  ["M9", 297.963, 128.165],
  ["M9", 297.963, 132.165],
  ["M9", 297.963, 136.165],
  ["M9", 293.630, 124.165],
  ["M9", 293.630, 128.165],
  ["M9", 293.630, 132.165],
  ["M9", 293.630, 136.165],
  ["M9", 347.963, 74.165],
  ["M9", 347.963, 78.165],
  ["M9", 347.963, 82.165],
  ["M9", 347.963, 86.165],
  ["M9", 343.630, 74.165],
  ["M9", 343.630, 78.165],
  ["M9", 343.630, 82.165],
  ["M9", 343.630, 86.165],
  ["M9", 347.963, 174.165],
  ["M9", 347.963, 178.165],
  ["M9", 347.963, 182.165],
  ["M9", 347.963, 186.165],
  ["M9", 343.630, 174.165],
  ["M9", 343.630, 178.165],
  ["M9", 343.630, 182.165],
  ["M9", 343.630, 186.165],
  ["M9", 397.963, 24.165],
  ["M9", 397.963, 28.165],
  ["M9", 397.963, 32.165],
  ["M9", 397.963, 36.165],
  ["M9", 393.630, 24.165],
  ["M9", 393.630, 28.165],
  ["M9", 393.630, 32.165],
  ["M9", 393.630, 36.165],
  ["M9", 397.963, 124.165],
  ["M9", 397.963, 128.165],
  ["M9", 397.963, 132.165],
  ["M9", 397.963, 136.165],
  ["M9", 393.630, 124.165],
  ["M9", 393.630, 128.165],
  ["M9", 393.630, 132.165],
  ["M9", 393.630, 136.165],
  ["M9", 447.963, 74.165],
  ["M9", 447.963, 78.165],
  ["M9", 447.963, 82.165],
  ["M9", 447.963, 86.165],
  ["M9", 443.630, 74.165],
  ["M9", 443.630, 78.165],
  ["M9", 443.630, 82.165],
  ["M9", 443.630, 86.165],
  ["M9", 447.963, 174.165],
  ["M9", 447.963, 178.165],
  ["M9", 447.963, 182.165],
  ["M9", 447.963, 186.165],
  ["M9", 443.630, 174.165],
  ["M9", 443.630, 178.165],
  ["M9", 443.630, 182.165],
  ["M9", 443.630, 186.165],
]
