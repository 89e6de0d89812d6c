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
from = ["u_config_crossing.acknowledge_q", "u_config_crossing.ask_q", "u_config_crossing.request_q", "u_status_crossing.acknowledge_q", "u_status_crossing.request_q"]
reason = "request, acknowledge and ask of the two handshakes between clk and ring_clk, each into its own two-flop sync_cell"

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
# The window is the shadow phase of the virus, as for the tile: every lane takes a
# primitive each cycle and both ports of every 1R1W macro are busy. Feed points where
# the bumps land on the M9 mesh, written by the floorplan.
[power]
from_ns = "shadow_from_ns"
to_ns = "shadow_to_ns"

[power.sources]
VDD = [
  ["M9", 47.880, 28.165],
  ["M9", 47.880, 32.165],
  ["M9", 41.880, 24.165],
  ["M9", 41.880, 28.165],
  ["M9", 41.880, 32.165],
  ["M9", 41.880, 36.165],
  ["M9", 35.880, 28.165],
  ["M9", 35.880, 32.165],
  ["M9", 47.880, 128.165],
  ["M9", 47.880, 132.165],
  ["M9", 41.880, 124.165],
  ["M9", 41.880, 128.165],
  ["M9", 41.880, 132.165],
  ["M9", 41.880, 136.165],
  ["M9", 35.880, 128.165],
  ["M9", 35.880, 132.165],
  ["M9", 95.880, 74.165],
  ["M9", 95.880, 78.165],
  ["M9", 95.880, 82.165],
  ["M9", 95.880, 86.165],
  ["M9", 89.880, 74.165],
  ["M9", 89.880, 78.165],
  ["M9", 89.880, 82.165],
  ["M9", 89.880, 86.165],
  ["M9", 83.880, 78.165],
  ["M9", 83.880, 82.165],
  ["M9", 95.880, 174.165],
  ["M9", 95.880, 178.165],
  ["M9", 95.880, 182.165],
  ["M9", 95.880, 186.165],
  ["M9", 89.880, 174.165],
  ["M9", 89.880, 178.165],
  ["M9", 89.880, 182.165],
  ["M9", 89.880, 186.165],
  ["M9", 83.880, 178.165],
  ["M9", 83.880, 182.165],
  ["M9", 143.880, 24.165],
  ["M9", 143.880, 28.165],
  ["M9", 143.880, 32.165],
  ["M9", 143.880, 36.165],
  ["M9", 137.880, 24.165],
  ["M9", 137.880, 28.165],
  ["M9", 137.880, 32.165],
  ["M9", 137.880, 36.165],
  ["M9", 143.880, 124.165],
  ["M9", 143.880, 128.165],
  ["M9", 143.880, 132.165],
  ["M9", 143.880, 136.165],
  ["M9", 137.880, 124.165],
  ["M9", 137.880, 128.165],
  ["M9", 137.880, 132.165],
  ["M9", 137.880, 136.165],
  ["M9", 197.880, 78.165],
  ["M9", 197.880, 82.165],
  ["M9", 191.880, 74.165],
  ["M9", 191.880, 78.165],
  ["M9", 191.880, 82.165],
  ["M9", 191.880, 86.165],
  ["M9", 185.880, 78.165],
  ["M9", 185.880, 82.165],
  ["M9", 197.880, 178.165],
  ["M9", 197.880, 182.165],
  ["M9", 191.880, 174.165],
  ["M9", 191.880, 178.165],
  ["M9", 191.880, 182.165],
  ["M9", 191.880, 186.165],
  ["M9", 185.880, 178.165],
  ["M9", 185.880, 182.165],
  ["M9", 245.880, 24.165],
  ["M9", 245.880, 28.165],
  ["M9", 245.880, 32.165],
  ["M9", 245.880, 36.165],
  ["M9", 239.880, 24.165],
  ["M9", 239.880, 28.165],
  ["M9", 239.880, 32.165],
  ["M9", 239.880, 36.165],
  ["M9", 233.880, 28.165],
  ["M9", 233.880, 32.165],
  ["M9", 245.880, 124.165],
  ["M9", 245.880, 128.165],
  ["M9", 245.880, 132.165],
  ["M9", 245.880, 136.165],
  ["M9", 239.880, 124.165],
  ["M9", 239.880, 128.165],
  ["M9", 239.880, 132.165],
  ["M9", 239.880, 136.165],
  ["M9", 233.880, 128.165],
  ["M9", 233.880, 132.165],
  ["M9", 293.880, 74.165],
  ["M9", 293.880, 78.165],
  ["M9", 293.880, 82.165],
  ["M9", 293.880, 86.165],
  ["M9", 287.880, 74.165],
  ["M9", 287.880, 78.165],
  ["M9", 287.880, 82.165],
  ["M9", 287.880, 86.165],
  ["M9", 293.880, 174.165],
  ["M9", 293.880, 178.165],
  ["M9", 293.880, 182.165],
  ["M9", 293.880, 186.165],
  ["M9", 287.880, 174.165],
  ["M9", 287.880, 178.165],
  ["M9", 287.880, 182.165],
  ["M9", 287.880, 186.165],
  ["M9", 347.880, 28.165],
  ["M9", 347.880, 32.165],
  ["M9", 341.880, 24.165],
  ["M9", 341.880, 28.165],
  ["M9", 341.880, 32.165],
  ["M9", 341.880, 36.165],
  ["M9", 335.880, 28.165],
  ["M9", 335.880, 32.165],
  ["M9", 347.880, 128.165],
  ["M9", 347.880, 132.165],
  ["M9", 341.880, 124.165],
  ["M9", 341.880, 128.165],
  ["M9", 341.880, 132.165],
  ["M9", 341.880, 136.165],
  ["M9", 335.880, 128.165],
  ["M9", 335.880, 132.165],
  ["M9", 395.880, 74.165],
  ["M9", 395.880, 78.165],
  ["M9", 395.880, 82.165],
  ["M9", 395.880, 86.165],
  ["M9", 389.880, 74.165],
  ["M9", 389.880, 78.165],
  ["M9", 389.880, 82.165],
  ["M9", 389.880, 86.165],
  ["M9", 383.880, 78.165],
  ["M9", 383.880, 82.165],
  ["M9", 395.880, 174.165],
  ["M9", 395.880, 178.165],
  ["M9", 395.880, 182.165],
  ["M9", 395.880, 186.165],
  ["M9", 389.880, 174.165],
  ["M9", 389.880, 178.165],
  ["M9", 389.880, 182.165],
  ["M9", 389.880, 186.165],
  ["M9", 383.880, 178.165],
  ["M9", 383.880, 182.165],
  ["M9", 443.880, 24.165],
  ["M9", 443.880, 28.165],
  ["M9", 443.880, 32.165],
  ["M9", 443.880, 36.165],
  ["M9", 437.880, 24.165],
  ["M9", 437.880, 28.165],
  ["M9", 437.880, 32.165],
  ["M9", 437.880, 36.165],
  ["M9", 443.880, 124.165],
  ["M9", 443.880, 128.165],
  ["M9", 443.880, 132.165],
  ["M9", 443.880, 136.165],
  ["M9", 437.880, 124.165],
  ["M9", 437.880, 128.165],
  ["M9", 437.880, 132.165],
  ["M9", 437.880, 136.165],
]
VSS = [
  ["M9", 44.880, 74.165],
  ["M9", 44.880, 78.165],
  ["M9", 44.880, 82.165],
  ["M9", 44.880, 86.165],
  ["M9", 38.880, 74.165],
  ["M9", 38.880, 78.165],
  ["M9", 38.880, 82.165],
  ["M9", 38.880, 86.165],
  ["M9", 44.880, 174.165],
  ["M9", 44.880, 178.165],
  ["M9", 44.880, 182.165],
  ["M9", 44.880, 186.165],
  ["M9", 38.880, 174.165],
  ["M9", 38.880, 178.165],
  ["M9", 38.880, 182.165],
  ["M9", 38.880, 186.165],
  ["M9", 98.880, 28.165],
  ["M9", 98.880, 32.165],
  ["M9", 92.880, 24.165],
  ["M9", 92.880, 28.165],
  ["M9", 92.880, 32.165],
  ["M9", 92.880, 36.165],
  ["M9", 86.880, 24.165],
  ["M9", 86.880, 28.165],
  ["M9", 86.880, 32.165],
  ["M9", 86.880, 36.165],
  ["M9", 98.880, 128.165],
  ["M9", 98.880, 132.165],
  ["M9", 92.880, 124.165],
  ["M9", 92.880, 128.165],
  ["M9", 92.880, 132.165],
  ["M9", 92.880, 136.165],
  ["M9", 86.880, 124.165],
  ["M9", 86.880, 128.165],
  ["M9", 86.880, 132.165],
  ["M9", 86.880, 136.165],
  ["M9", 146.880, 78.165],
  ["M9", 146.880, 82.165],
  ["M9", 140.880, 74.165],
  ["M9", 140.880, 78.165],
  ["M9", 140.880, 82.165],
  ["M9", 140.880, 86.165],
  ["M9", 134.880, 78.165],
  ["M9", 134.880, 82.165],
  ["M9", 146.880, 178.165],
  ["M9", 146.880, 182.165],
  ["M9", 140.880, 174.165],
  ["M9", 140.880, 178.165],
  ["M9", 140.880, 182.165],
  ["M9", 140.880, 186.165],
  ["M9", 134.880, 178.165],
  ["M9", 134.880, 182.165],
  ["M9", 194.880, 24.165],
  ["M9", 194.880, 28.165],
  ["M9", 194.880, 32.165],
  ["M9", 194.880, 36.165],
  ["M9", 188.880, 24.165],
  ["M9", 188.880, 28.165],
  ["M9", 188.880, 32.165],
  ["M9", 188.880, 36.165],
  ["M9", 194.880, 124.165],
  ["M9", 194.880, 128.165],
  ["M9", 194.880, 132.165],
  ["M9", 194.880, 136.165],
  ["M9", 188.880, 124.165],
  ["M9", 188.880, 128.165],
  ["M9", 188.880, 132.165],
  ["M9", 188.880, 136.165],
  ["M9", 248.880, 78.165],
  ["M9", 248.880, 82.165],
  ["M9", 242.880, 74.165],
  ["M9", 242.880, 78.165],
  ["M9", 242.880, 82.165],
  ["M9", 242.880, 86.165],
  ["M9", 236.880, 74.165],
  ["M9", 236.880, 78.165],
  ["M9", 236.880, 82.165],
  ["M9", 236.880, 86.165],
  ["M9", 248.880, 178.165],
  ["M9", 248.880, 182.165],
  ["M9", 242.880, 174.165],
  ["M9", 242.880, 178.165],
  ["M9", 242.880, 182.165],
  ["M9", 242.880, 186.165],
  ["M9", 236.880, 174.165],
  ["M9", 236.880, 178.165],
  ["M9", 236.880, 182.165],
  ["M9", 236.880, 186.165],
  ["M9", 296.880, 28.165],
  ["M9", 296.880, 32.165],
  ["M9", 290.880, 24.165],
  ["M9", 290.880, 28.165],
  ["M9", 290.880, 32.165],
  ["M9", 290.880, 36.165],
  ["M9", 284.880, 28.165],
  ["M9", 284.880, 32.165],
  ["M9", 296.880, 128.165],
  ["M9", 296.880, 132.165],
  ["M9", 290.880, 124.165],
  ["M9", 290.880, 128.165],
  ["M9", 290.880, 132.165],
  ["M9", 290.880, 136.165],
  ["M9", 284.880, 128.165],
  ["M9", 284.880, 132.165],
  ["M9", 344.880, 74.165],
  ["M9", 344.880, 78.165],
  ["M9", 344.880, 82.165],
  ["M9", 344.880, 86.165],
  ["M9", 338.880, 74.165],
  ["M9", 338.880, 78.165],
  ["M9", 338.880, 82.165],
  ["M9", 338.880, 86.165],
  ["M9", 344.880, 174.165],
  ["M9", 344.880, 178.165],
  ["M9", 344.880, 182.165],
  ["M9", 344.880, 186.165],
  ["M9", 338.880, 174.165],
  ["M9", 338.880, 178.165],
  ["M9", 338.880, 182.165],
  ["M9", 338.880, 186.165],
  ["M9", 398.880, 28.165],
  ["M9", 398.880, 32.165],
  ["M9", 392.880, 24.165],
  ["M9", 392.880, 28.165],
  ["M9", 392.880, 32.165],
  ["M9", 392.880, 36.165],
  ["M9", 386.880, 24.165],
  ["M9", 386.880, 28.165],
  ["M9", 386.880, 32.165],
  ["M9", 386.880, 36.165],
  ["M9", 398.880, 128.165],
  ["M9", 398.880, 132.165],
  ["M9", 392.880, 124.165],
  ["M9", 392.880, 128.165],
  ["M9", 392.880, 132.165],
  ["M9", 392.880, 136.165],
  ["M9", 386.880, 124.165],
  ["M9", 386.880, 128.165],
  ["M9", 386.880, 132.165],
  ["M9", 386.880, 136.165],
  ["M9", 446.880, 78.165],
  ["M9", 446.880, 82.165],
  ["M9", 440.880, 74.165],
  ["M9", 440.880, 78.165],
  ["M9", 440.880, 82.165],
  ["M9", 440.880, 86.165],
  ["M9", 434.880, 78.165],
  ["M9", 434.880, 82.165],
  ["M9", 446.880, 178.165],
  ["M9", 446.880, 182.165],
  ["M9", 440.880, 174.165],
  ["M9", 440.880, 178.165],
  ["M9", 440.880, 182.165],
  ["M9", 440.880, 186.165],
  ["M9", 434.880, 178.165],
  ["M9", 434.880, 182.165],
]
