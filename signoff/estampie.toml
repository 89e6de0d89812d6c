include = "signoff/estampie.limits.toml"
design = "designs/estampie.json"

[files]
synth = "build/estampie/1_synth.v"
def = "build/estampie/3_place.def"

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
