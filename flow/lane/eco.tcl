set stage_corners {ss ff}
source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/route_steps.tcl

# DATABASE
read_db $build/5_route.odb
set_routing_layers -signal M2-[plan top_layer]
set route_options {}
stage_hook eco
read_constraints $root/constraints/lane_func.sdc
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set clock_tree_built 1
read_both_modes
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
unset_dont_use $hold_cells

# CELLS BEFORE
set block [ord::get_db_block]
set before [cell_state $block]
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# REPAIR
# Only what misses is repaired, because the hold repair would also pad ends that meet
# hold narrowly, which the route stage has already judged.
remove_fillers
global_route -start_incremental
if {$limit_misses} { repair_design {*}$repair_design_options }
if {$setup_slack < 0} { repair_timing -setup }
if {$hold_slack < 0} { repair_timing -hold -hold_margin [plan hold_margin] -max_buffer_percent 60 }
detailed_placement

# CHANGED NETS
lassign [unroute_changed $block $before [cell_state $block]] changed removed rerouted
global_route -end_incremental

# ROUTE
route_in_detail $build/reports/eco_drc.rpt
set markers [fill_and_check $build/reports/eco_check_drc.rpt]

# OUTPUTS
write_db $build/6_eco.odb
write_def $build/6_eco.def

# SUMMARY
set out [open $build/reports/eco_summary.rpt w]
puts $out [format "slack_before      setup %.1f ps, hold %.1f ps, limit violations %d" \
    [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack] $limit_misses]
puts $out "cells_changed     [llength $changed]"
puts $out "cells_removed     $removed"
puts $out "nets_rerouted     $rerouted"
puts $out "router_markers    $markers"
close $out

# TIMING AFTER ROUTING
file delete $build/reports/eco_clock.rpt
foreach corner {ss tt ff} {
    exec env CORNER=$corner STAGE=6_eco REPORT=eco_clock \
        [info nameofexecutable] -exit $flow_dir/common/clock_report.tcl >@ stdout 2>@ stderr
}
check_modes 6_eco
