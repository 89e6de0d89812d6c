set stage_corners {ss ff}
source [file dirname [info script]]/../common/setup.tcl

# DATABASE
read_db $build/4_cts.odb
set_routing_layers -signal M2-[plan top_layer]
read_constraints $root/constraints/estampie_shift.sdc
estimate_parasitics -placement
set clock_tree_built 1
read_constraints $root/constraints/estampie_shift.sdc
stage_hook top_shift

set block [ord::get_db_block]

# The margin, in percent of the limit, covers the growth of slew from the placement
# estimate to the extracted routes on the scan_en tree. At 20, five SE pins of
# u_bcast_2 read 0.325 ns against 0.32 in sign-off (top-clock-1).
set slew_margin 30
set hold_margin 2

set slews_before [sta::max_slew_violation_count]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
set cells_before [llength [$block getInsts]]

# REPAIR
# The earlier stages read the functional constraints, where scan_en is held at 0 and the
# ring and clk domains are apart. They see neither the slew of the scan_en tree, whose
# pins carry no transition under case analysis, nor hold between the ring and clk
# registers, which share scan_clk in shift (u_config_crossing.held_q to config_q, -54 ps
# at FF). At the clock tree stage the SE pins of u_bcast_1 read up to 968 ps at SS
# against a limit of 320 ps, behind a BUFx2 driving 14 loads over 358 um. Within one
# domain the two trees differ only behind the clock muxes, so that hold is what func
# already repaired.
repair_design -slew_margin $slew_margin
set design_cells [expr {[llength [$block getInsts]] - $cells_before}]

# HOLD REPAIR
# Hold is repaired here only between registers and at the ring's outputs, so the other
# ports are cut from hold for this repair alone. Their hold in shift follows the budgets
# and derates of func, where the other stages repair it, and their buffers would lie on
# the func port paths, which miss setup. A repair of every end of shift (run
# top-shift-1) took 1,172 buffers, after which the route stage's setup repair inserted
# 4,312 buffers and the router left 3,898 markers, against 665 buffers and 2,215 markers
# with the registers alone (top-shift-3), which left ring_out_data 4.5 ps short of hold
# at FF. These false paths stand in no constraint file, and the reports and sign-off
# time every end.
# scan_en keeps its hold check, because it is a constant in func, where no other stage
# sees its hold, and the slew repair above speeds up its tree.
set other_inputs [lmap port [all_inputs] { expr {[get_full_name $port] eq "scan_en" ? [continue] : $port} }]
set_false_path -hold -from $other_inputs
set_false_path -hold -to [get_ports {prim_ready res_valid res_data[*] res_last scan_out[*]}]
unset_dont_use $hold_cells
set cells_mid [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 10
set hold_buffers [expr {[llength [$block getInsts]] - $cells_mid}]

# LEGALIZATION
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# OUTPUTS
write_db $build/4_shift.odb
write_def $build/4_shift.def
set out [open $build/reports/shift_repair.rpt w]
puts $out "shift_slew_misses_before $slews_before"
puts $out "shift_slew_misses_after  [sta::max_slew_violation_count]"
puts $out [format "shift_hold_before_ps    %.1f" $hold_before]
puts $out [format "shift_hold_after_ps     %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out "design_repair_cells      $design_cells"
puts $out "hold_buffers             $hold_buffers"
close $out
