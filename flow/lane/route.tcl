set stage_corners {ss ff}
source [file dirname [info script]]/../common/setup.tcl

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
# An overflow stops the stage here, with the congestion report for the placement.
set congestion $build/reports/route_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
    error "global route overflows ($congestion): $message"
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design {*}$repair_design_options
repair_timing -setup
repair_timing -hold -hold_margin [plan hold_margin] -max_buffer_percent 60
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
# A route that has not converged after 15 minutes is stopped with its markers left,
# which the count below reports.
set start [clock seconds]
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 \
    -droute_time_limit 900 -verbose 1 {*}$route_options
set route_seconds [expr {[clock seconds] - $start}]

# ANTENNAS
# The ASAP7 technology LEF has no antenna rules, so this finds nothing by construction.
set antennas [check_antennas -report_file $build/reports/route_antennas.rpt]

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# ROUTER CHECK
drt::check_drc -output_file $build/reports/route_check_drc.rpt
set markers 0
set fh [open $build/reports/route_check_drc.rpt]
foreach line [split [read $fh] \n] {
    if {[string match "violation type:*" $line]} { incr markers }
}
close $fh

# OUTPUTS
write_db $build/5_route.odb
write_def $build/5_route.def

# SUMMARY
# Utilization counts cells and taps over the rows, fillers left out.
set block [ord::get_db_block]
set cells 0
set fill 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
        incr fill
        continue
    }
    if {![string match TAPCELL* [$master getName]]} { incr cells }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set out [open $build/reports/route_summary.rpt w]
puts $out "global_overflow   0"
puts $out "detailed_route_s  $route_seconds"
puts $out "router_markers    $markers"
puts $out "antenna_nets      $antennas"
puts $out "cells             $cells"
puts $out "fillers           $fill"
puts $out [format "utilization_pct   %.1f" [expr {100 * $cell_area / $row_area}]]
close $out
report_design_area

foreach mode {func shift} {
    foreach corner {ss ff} {
        exec env MODE=$mode CORNER=$corner STAGE=5_route \
            [info nameofexecutable] -exit $flow_dir/common/mode_check.tcl >@ stdout 2>@ stderr
    }
}
