set stage_corners ss
source [file dirname [info script]]/../common/setup.tcl

# NETLIST
read_verilog $build/1_synth.v
link_design lane
read_constraints $root/constraints/lane_func.sdc
stage_hook floorplan

# SCAN FLOPS
source $flow_dir/common/scan_swap.tcl

# OUTLINE
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {$cell_area * [plan growth] / [plan utilization]}]
set rows [expr {int(ceil(sqrt($core_area / [plan aspect]) / $row_height))}]
set sites [expr {int(ceil($rows * $row_height * [plan aspect] / $site_width))}]
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space [plan core_margin]
source $platform/openRoad/make_tracks.tcl

# WIDTH FOR MIRRORING
# The width grows by whole sites until it spans a whole number of pin layer pitches plus
# twice the track offset. The lower row of tiles is R180, and its pins stay on the top's
# tracks only if mirroring maps the pin layer's tracks onto themselves.
set pin_grid [$block findTrackGrid [[ord::get_db_tech] findLayer [plan pin_layer]]]
lassign [$pin_grid getGridPatternX 0] track_origin - track_pitch
set margin_dbu [expr {2 * [ord::microns_to_dbu [plan core_margin]]}]
set site_dbu [$site getWidth]
set added 0
while {($sites * $site_dbu + $margin_dbu - 2 * $track_origin) % $track_pitch != 0} {
    incr sites
    if {[incr added] > 64} { error "no width mirrors the [plan pin_layer] tracks" }
}
if {$added} {
    initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space [plan core_margin]
    source $platform/openRoad/make_tracks.tcl
}
set_routing_layers -signal M2-[plan top_layer]

set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]
puts [format "outline: cells %.1f um2, die %.3f x %.3f um, %d rows of %d sites" \
    $cell_area $width $height $rows $sites]

# TAPS
tapcell -distance [plan tap_distance] \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# POWER GRID
# The M7 pins stand at twice the pitch of the M5 and M6 straps, which leaves every
# other M7 site free for the IR fix stage, and half-pitch sites stay free on M5 and M6.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M7
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid tile -layer M7 -width 0.544 -spacing 0.64 -pitch 10.8 -offset 2.0
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
# Vias between M6 and M7 need a wider cut pitch than the grid builder picks.
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

# PINS ON THE SOUTH EDGE
proc place_group {patterns x0 x1} {
    set ports {}
    foreach pattern $patterns {
        lappend ports {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
    }
    set step [expr {($x1 - $x0) / [llength $ports]}]
    set x [expr {$x0 + $step / 2}]
    foreach port $ports {
        place_pin -pin_name $port -layer [plan pin_layer] -location [list $x 0] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
    return [llength $ports]
}

proc place_centred {patterns centre} {
    set span [expr {[llength [get_ports $patterns]] * [spine sram_pin_pitch]}]
    set x0 [expr {$centre - $span / 2}]
    place_group $patterns $x0 [expr {$x0 + $span}]
    list $x0 [expr {$x0 + $span}]
}

# SRAM ports
set edge_gap 2.0
set channels [sram_channels $width]
lassign [dict get $channels ds] ds_x0 ds_x1
lassign [dict get $channels tag] tag_x0 tag_x1
lassign [place_centred {ds0_raddr* ds0_ren ds0_waddr* ds0_wen ds0_wdata* ds0_rdata*
                        ds1_raddr* ds1_ren ds1_waddr* ds1_wen ds1_wdata* ds1_rdata*} \
    [expr {($ds_x0 + $ds_x1) / 2}]] ds_pins_x0 ds_pins_x1
lassign [place_centred {tag_addr* tag_ce tag_we tag_wdata* tag_rdata*} \
    [expr {($tag_x0 + $tag_x1) / 2}]] tag_pins_x0 tag_pins_x1
if {$ds_pins_x0 < $edge_gap || $ds_pins_x1 > $tag_pins_x0} {
    error [format "SRAM pins overlap: ds %.2f to %.2f, tag %.2f to %.2f um" \
        $ds_pins_x0 $ds_pins_x1 $tag_pins_x0 $tag_pins_x1]
}

# Clock and link ports
set clk_x [expr {$tag_pins_x1 + 1.0}]
place_group clk $clk_x [expr {$clk_x + 0.5}]
place_group {rst_n lane_id* scan_en scan_in* scan_out* cmd_valid cmd_data* cmd_credit
             res_credit res_valid res_data*} [expr {$clk_x + 1.5}] [expr {$width - $edge_gap}]

# REPORTS
set out [open $build/reports/floorplan_area.rpt w]
puts $out [format "die_um       %.3f x %.3f" $width $height]
puts $out [format "cell_area    %.1f" $cell_area]
puts $out [format "core_area    %.1f" $core_area]
puts $out [format "rows         %d" $rows]
puts $out [format "sites        %d" $sites]
puts $out [format "ds_pins_um   %.3f to %.3f over the channel %.3f to %.3f" $ds_pins_x0 $ds_pins_x1 $ds_x0 $ds_x1]
puts $out [format "tag_pins_um  %.3f to %.3f over the channel %.3f to %.3f" $tag_pins_x0 $tag_pins_x1 $tag_x0 $tag_x1]
close $out
report_design_area

# OUTPUTS
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/2_floorplan.v
