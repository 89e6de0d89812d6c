# PLAN BY LEVEL
set plan(lane) [dict create \
    utilization    0.72 \
    utilization_band {0.66 0.79} \
    growth         1.10 \
    aspect         1.5 \
    core_margin    1.08 \
    top_layer      M6 \
    pin_layer      M5 \
    pin_side       south \
    tap_distance   20 \
    scan_exempt    {} \
]

set plan(estampie) [dict create \
    utilization_band {0.60 0.92} \
    top_layer      M7 \
    macro_halo     2.0 \
    channel_max    10.0 \
    pin_sides      {prim_* north clk north ring_clk north scan_clk north rst_n north
                    ring_rst_n north test_mode north scan_en north scan_in* north
                    ring_* north res_* south scan_out* south} \
    tap_distance   20 \
    scan_exempt    {*rst_sync*} \
]

proc plan {key} {
    dict get $::plan($::env(LEVEL)) $key
}
