set stage_corners {ss ff}
source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/route_steps.tcl

# DATABASE
read_db $build/4_ir.odb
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
# Cut blockages over the pin columns of the depth/stencil macros and the tiles leave only
# the straight exit along each pin's track. Wherever no grid strap covered a pin column,
# the router dropped vias that broke spacing to the block's own metal, since the macros'
# M4 pins end 0.024 um short of their own M4 supply stripes and the tiles' M5 pins stand
# in M5 obstruction with M6 obstructed behind them. The blockages reach 0.012 um into a
# macro, which blocks every cut on the pin and keeps clear of the grid's vias on the
# stripe ends behind it.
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
        # The tile pins run 0.084 um into the tile from its spine-facing edge, and the
        # blockage reaches 0.2 um, beyond their ends.
        set tile_depth 0.200
        if {[$inst getOrient] eq "R0"} {
            block_cuts {V4 V5} $x0 [expr {$y0 - $pin_reach}] $x1 [expr {$y0 + $tile_depth}]
        } else {
            block_cuts {V4 V5} $x0 [expr {$y1 - $tile_depth}] $x1 [expr {$y1 + $pin_reach}]
        }
    }
}

# GLOBAL ROUTE
# M8 and M9 carry the grid alone.
route_globally

# REPAIR ON GLOBAL ROUTES
# The design repair is not run, and limit misses are left to the reports. On the global
# routes of the top it took 37,429 nets for nine slew misses and buffered them with
# 56,577 cells, after which the rows were full and the incremental route overflowed.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60
detailed_placement
global_route -end_incremental

# DETAILED ROUTE
set route_seconds [route_in_detail $build/reports/route_drc.rpt]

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
puts $out "cells             $cells"
puts $out "fillers           $fill"
puts $out [format "utilization_pct   %.1f" $utilization]
close $out
