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
  ["M9", 35.026, 30.165],
  ["M9", 35.026, 130.165],
  ["M9", 85.026, 80.165],
  ["M9", 85.026, 180.165],
  ["M9", 135.026, 30.165],
  ["M9", 135.026, 130.165],
  ["M9", 185.026, 80.165],
  ["M9", 185.026, 180.165],
  ["M9", 235.026, 30.165],
  ["M9", 235.026, 130.165],
  ["M9", 285.026, 80.165],
  ["M9", 285.026, 180.165],
  ["M9", 335.026, 30.165],
  ["M9", 335.026, 130.165],
  ["M9", 385.026, 80.165],
  ["M9", 385.026, 180.165],
  ["M9", 435.026, 30.165],
  ["M9", 435.026, 130.165],
]
VSS = [
  ["M9", 48.193, 80.165],
  ["M9", 43.859, 80.165],
  ["M9", 39.526, 80.165],
  ["M9", 48.193, 180.165],
  ["M9", 43.859, 180.165],
  ["M9", 39.526, 180.165],
  ["M9", 98.193, 30.165],
  ["M9", 93.859, 30.165],
  ["M9", 89.526, 30.165],
  ["M9", 98.193, 130.165],
  ["M9", 93.859, 130.165],
  ["M9", 89.526, 130.165],
  ["M9", 148.193, 80.165],
  ["M9", 143.859, 80.165],
  ["M9", 139.526, 80.165],
  ["M9", 148.193, 180.165],
  ["M9", 143.859, 180.165],
  ["M9", 139.526, 180.165],
  ["M9", 198.193, 30.165],
  ["M9", 193.859, 30.165],
  ["M9", 189.526, 30.165],
  ["M9", 198.193, 130.165],
  ["M9", 193.859, 130.165],
  ["M9", 189.526, 130.165],
  ["M9", 248.193, 80.165],
  ["M9", 243.859, 80.165],
  ["M9", 239.526, 80.165],
  ["M9", 248.193, 180.165],
  ["M9", 243.859, 180.165],
  ["M9", 239.526, 180.165],
  ["M9", 298.193, 30.165],
  ["M9", 293.859, 30.165],
  ["M9", 289.526, 30.165],
  ["M9", 298.193, 130.165],
  ["M9", 293.859, 130.165],
  ["M9", 289.526, 130.165],
  ["M9", 348.193, 80.165],
  ["M9", 343.859, 80.165],
  ["M9", 339.526, 80.165],
  ["M9", 348.193, 180.165],
  ["M9", 343.859, 180.165],
  ["M9", 339.526, 180.165],
  ["M9", 398.193, 30.165],
  ["M9", 393.859, 30.165],
  ["M9", 389.526, 30.165],
  ["M9", 398.193, 130.165],
  ["M9", 393.859, 130.165],
  ["M9", 389.526, 130.165],
  ["M9", 448.193, 80.165],
  ["M9", 443.859, 80.165],
  ["M9", 439.526, 80.165],
  ["M9", 448.193, 180.165],
  ["M9", 443.859, 180.165],
  ["M9", 439.526, 180.165],
]
