# PLAN BY LEVEL
set plan(lane) [dict create \
    utilization    0.72 \
    utilization_band {0.66 0.79} \
    growth         1.19 \
    aspect         1.5 \
    core_margin    1.08 \
    top_layer      M6 \
    pin_layer      M5 \
    pin_side       south \
    tap_distance   20 \
    scan_exempt    {} \
    hold_margin    5 \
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
    scan_exempt    {u_reset_sync.* u_ring_reset_sync.* u_prim_reset_sync.* u_res_reset_sync.*} \
    centre_cells   {u_reset_sync.* u_ring_reset_sync.*} \
]

proc plan {key} {
    dict get $::plan($::env(LEVEL)) $key
}

# SRAM SPINE
# The tile's SRAM pins and the top's macros are both placed from these figures, so that
# the pins stay in front of their macros when either level changes.
set plan(spine) [dict create \
    margin         5.0 \
    channel        10.0 \
    height         51.0 \
    tile_gap       2.0 \
    ds_channel     12.0 \
    tag_channel    8.0 \
    back_gap       1.08 \
    sram_pin_pitch 0.096 \
]

proc spine {key} {
    dict get $::plan(spine) $key
}

# Pin channels of one column
# West to east in the frame of an R0 tile: ds0, the ds channel, ds1 and the upper lane's
# tag macro back to back, and the tag channel at the tile centre. The lower lane's macros
# are the mirror image, which the R180 tile sees in the same frame.
proc sram_channels {tile_width} {
    set db [ord::get_db]
    set regfile_w [ord::dbu_to_microns [[$db findMaster fakeregfile_128x64] getWidth]]
    set ram_w [ord::dbu_to_microns [[$db findMaster fakeram7_128x64] getWidth]]
    set centre [expr {$tile_width / 2.0}]
    set tag_x0 [expr {$centre - [spine tag_channel] / 2}]
    set tag_x1 [expr {$centre + [spine tag_channel] / 2}]
    set ds_x1 [expr {$tag_x0 - $ram_w - [spine back_gap] - $regfile_w}]
    set ds_x0 [expr {$ds_x1 - [spine ds_channel]}]
    if {$ds_x0 - $regfile_w < 0} {
        error "SRAM group does not fit in a tile of $tile_width um"
    }
    dict create ds [list $ds_x0 $ds_x1] tag [list $tag_x0 $tag_x1]
}
