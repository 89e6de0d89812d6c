set stage_corners {ss ff}
source [file dirname [info script]]/../common/setup.tcl

# DATABASE
read_db $build/4_shift.odb
set_routing_layers -signal M2-[plan top_layer]
set route_options {}
read_constraints $root/constraints/estampie_func.sdc
estimate_parasitics -placement
set clock_tree_built 1
read_constraints $root/constraints/estampie_func.sdc
stage_hook top_route
unset_dont_use $hold_cells
set hold_margin 2

# GLOBAL ROUTE
# M8 and M9 carry the grid alone. An overflow stops the stage here, with the congestion
# report for the placement.
set congestion $build/reports/route_congestion.rpt
if {[catch {global_route -congestion_report_file $congestion -verbose} message]} {
    error "global route overflows ($congestion): $message"
}

# REPAIR ON GLOBAL ROUTES
# Limit misses are left to the reports. On the global routes of the top the design
# repair took 37,429 nets for nine slew misses and buffered them with 56,577 cells,
# after which the rows were full and the incremental route overflowed.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
# A route that has not converged after 15 minutes is stopped with its markers left,
# which the count below reports.
set start [clock seconds]
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 \
    -droute_time_limit 900 -verbose 1 {*}$route_options
set route_seconds [expr {[clock seconds] - $start}]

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
    if {[$master isBlock]} continue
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
puts $out "cells             $cells"
puts $out "fillers           $fill"
puts $out [format "utilization_pct   %.1f" [expr {100 * $cell_area / $row_area}]]
close $out
