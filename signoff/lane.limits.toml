kind = "block"
kit = "asap7"
cells = 76000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.010, 0.020]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.020]

[limits]
ir_drop_pct = 0.96

[routing]
top_layer = "M6"
top_supply_layer = "M7"

[power]
workload = "test=virus"

[[goal]]
figure = "die_area_um2"
max = 8258
