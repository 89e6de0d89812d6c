set stage_corners {ss ff}
source [file dirname [info script]]/../common/setup.tcl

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
proc cell_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        if {[string match FILLER* [[$inst getMaster] getName]]} continue
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $state
}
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
# A net whose cells were added, resized or moved loses its wires, so that the router
# draws it again from new guides.
set after [cell_state $block]
set changed {}
dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} { lappend changed $name }
}
set removed [llength [lmap name [dict keys $before] { expr {[dict exists $after $name] ? [continue] : $name} }]]
set nets {}
foreach name $changed {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# ROUTE
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter 64 \
    -droute_time_limit 900 -verbose 1 {*}$route_options
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

drt::check_drc -output_file $build/reports/eco_check_drc.rpt
set markers 0
set fh [open $build/reports/eco_check_drc.rpt]
foreach line [split [read $fh] \n] {
    if {[string match "violation type:*" $line]} { incr markers }
}
close $fh

# OUTPUTS
write_db $build/6_eco.odb
write_def $build/6_eco.def

# SUMMARY
set out [open $build/reports/eco_summary.rpt w]
puts $out [format "slack_before      setup %.1f ps, hold %.1f ps, limit violations %d" \
    [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack] $limit_misses]
puts $out "cells_changed     [llength $changed]"
puts $out "cells_removed     $removed"
puts $out "nets_rerouted     [dict size $nets]"
puts $out "router_markers    $markers"
close $out
