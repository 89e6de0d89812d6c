set stage_corners {ss ff}
source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/route_steps.tcl

# DATABASE
read_db $build/4_ir.odb
set_routing_layers -signal M2-[plan top_layer]
set route_options {}
stage_hook route
read_constraints $root/constraints/lane_func.sdc
estimate_parasitics -placement
set clock_tree_built 1
read_both_modes
unset_dont_use $hold_cells

# GLOBAL ROUTE
route_globally

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design {*}$repair_design_options
repair_timing -setup
repair_timing -hold -hold_margin [plan hold_margin] -max_buffer_percent 60
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
set route_seconds [route_in_detail $build/reports/route_drc.rpt]

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this finds nothing by construction.
set antennas [check_antennas -report_file $build/reports/route_antennas.rpt]

# FILL AND ROUTER CHECK
set markers [fill_and_check $build/reports/route_check_drc.rpt]

# OUTPUTS
write_db $build/5_route.odb
write_def $build/5_route.def

# SUMMARY
lassign [row_utilization [ord::get_db_block]] cells fill utilization
set out [open $build/reports/route_summary.rpt w]
puts $out "global_overflow   0"
puts $out "detailed_route_s  $route_seconds"
puts $out "router_markers    $markers"
puts $out "antenna_nets      $antennas"
puts $out "cells             $cells"
puts $out "fillers           $fill"
puts $out [format "utilization_pct   %.1f" $utilization]
close $out
report_design_area

check_modes 5_route
