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
# The core holds the cells after the scan swap, with room for taps, repair and the
# clock tree at the planned utilization, long edge south towards the spine.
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
# M5 and M6 straps at twice the pitch of the M7 pins leave every other site on M7
# free for the IR fix stage, and the M5 and M6 pitch leaves half-pitch sites free.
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

# PINS
# All signal pins sit on the south edge. The SRAM ports take the west half, each group
# in front of its macro, the other ports the east half, and clk the middle.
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

set middle [expr {$width / 2}]
set edge_gap 2.0
set sram_groups {
    {ds0_raddr* ds0_ren ds0_waddr* ds0_wen ds0_wdata* ds0_rdata*}
    {ds1_raddr* ds1_ren ds1_waddr* ds1_wen ds1_wdata* ds1_rdata*}
    {tag_addr* tag_ce tag_we tag_wdata* tag_rdata*}
}
set sram_pins [llength [get_ports [concat {*}$sram_groups]]]
set pitch [expr {($middle - 2 * $edge_gap) / $sram_pins}]
set x $edge_gap
foreach group $sram_groups {
    set next [expr {$x + [llength [get_ports $group]] * $pitch}]
    place_group $group $x $next
    set x $next
}
place_group clk [expr {$middle - 1}] [expr {$middle + 1}]
place_group {rst_n lane_id* scan_en scan_in* scan_out* cmd_valid cmd_data* cmd_credit
             res_credit res_valid res_data*} [expr {$middle + $edge_gap}] [expr {$width - $edge_gap}]

# REPORTS
set out [open $build/reports/floorplan_area.rpt w]
puts $out [format "die_um       %.3f x %.3f" $width $height]
puts $out [format "cell_area    %.1f" $cell_area]
puts $out [format "core_area    %.1f" $core_area]
puts $out [format "rows         %d" $rows]
puts $out [format "sites        %d" $sites]
close $out
report_design_area

# OUTPUTS
write_db $build/2_floorplan.odb
write_def $build/2_floorplan.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/2_floorplan.v
