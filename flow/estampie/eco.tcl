set stage_corners {ss ff}
source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/route_steps.tcl

# DATABASE
read_db $build/5_route.odb
set_routing_layers -signal M2-[plan top_layer]
set route_options {}
read_constraints $root/constraints/estampie_func.sdc
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set clock_tree_built 1
read_constraints $root/constraints/estampie_func.sdc
stage_hook top_route
unset_dont_use $hold_cells
set hold_margin 2

# CELLS BEFORE
set block [ord::get_db_block]
set before [cell_state $block]
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# REPAIR
# Only what misses is repaired. A miss of setup that the route stage could not close is
# left to the report, since a repair on the routed top would move most of its cells.
# Limit misses are reported and not repaired here: for two misses the design repair
# buffered 4,916 nets of the routed top and left 2,700 more router markers.
set setup_limit -20.0
remove_fillers
global_route -start_incremental
if {$setup_slack < 0 && [sta::time_sta_ui $setup_slack] > $setup_limit} { repair_timing -setup }
if {$hold_slack < 0} { repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60 }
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
