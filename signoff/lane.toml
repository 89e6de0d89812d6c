include = "signoff/lane.limits.toml"
design = "designs/lane.json"

[files]
synth = "build/lane/1_synth.v"
def = "build/lane/6_eco.def"
gds = "build/lane/lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lane_shift.sdc"]

# TILE PORT BUDGETS
# Derived from the floorplan in the specification (section Timing budgets).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*rdata*"
modes = ["func"]
input_ns = [0.100, 0.180]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.250]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

[[allow]]
what = "unread_input"
names = ["cmd_data[255]"]
reason = "bit 255 of the command word is reserved and ignored by the tile"

# POWER WINDOW
# The shadow phase of the virus, where every lane takes a primitive each cycle and both
# ports of every 1R1W macro are busy.
[power]
from_ns = "shadow_from_ns"
to_ns = "shadow_to_ns"
