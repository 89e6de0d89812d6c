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

# PIN ACCESS
# The depth/stencil macros' M4 pins end 0.024 um short of the macros' own M4 supply
# stripes, and the tiles' M5 pins stand in a strip of M5 obstruction with M6 obstructed
# behind them. A via dropped onto such a pin breaks spacing to the block's own metal,
# which the router did wherever no grid strap happened to cover the pin column. Cut
# blockages over the pin columns leave only the straight exit along the pin's track.
# They reach 0.012 um into a macro, which blocks every cut on the pin and keeps clear of
# the grid's vias on the stripe ends behind it.
proc block_cuts {layers x0 y0 x1 y1} {
    foreach layer $layers {
        odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
            [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
            [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
    }
}

set pin_depth 0.012
set pin_reach 0.072
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    lassign [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $dbu}] \
        x0 y0 x1 y1
    if {$master eq "fakeregfile_128x64"} {
        if {[$inst getOrient] in {R180 MY}} {
            block_cuts V4 [expr {$x1 - $pin_depth}] $y0 [expr {$x1 + $pin_reach}] $y1
        } else {
            block_cuts V4 [expr {$x0 - $pin_reach}] $y0 [expr {$x0 + $pin_depth}] $y1
        }
    } elseif {$master eq "lane"} {
        # The tile pins run 0.084 um into the tile from its spine-facing edge.
        set tile_depth 0.200
        if {[$inst getOrient] eq "R0"} {
            block_cuts {V4 V5} $x0 [expr {$y0 - $pin_reach}] $x1 [expr {$y0 + $tile_depth}]
        } else {
            block_cuts {V4 V5} $x0 [expr {$y1 - $tile_depth}] $x1 [expr {$y1 + $pin_reach}]
        }
    }
}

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
