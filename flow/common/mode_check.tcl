set stage 3_place
if {[info exists ::env(STAGE)]} { set stage $::env(STAGE) }
set prefix [dict get {3_place place 4_cts cts 5_route route 6_eco eco} $stage]
source [file dirname [info script]]/setup.tcl

# DATABASE
read_db $build/$stage.odb
set_routing_layers -signal M2-[plan top_layer]
stage_hook $prefix
set mode $::env(MODE)
read_constraints $root/constraints/${level}_$mode.sdc

# PARASITICS
# Behind the tree the port budgets follow the mean clock arrival, so the constraints
# are read again once the clock nets have their parasitics.
if {$stage in {5_route 6_eco}} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
if {$stage ne "3_place"} {
    set clock_tree_built 1
    read_constraints $root/constraints/${level}_$mode.sdc
}
check_constraints $build/reports/${prefix}_constraints_$mode.rpt

# SLACK
set name ${prefix}_${mode}_$corners
set out [open $build/reports/${name}_timing.rpt w]
puts $out [format "wns %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "tns %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold_wns %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "hold_tns %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $out
report_checks -path_delay max -group_path_count 5 -digits 1 > $build/reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/${name}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $build/reports/${name}_limits.rpt

# PLACEMENT REPORTS
if {$stage eq "3_place" && $mode eq "func"} {
    source $flow_dir/common/place_reports.tcl
}
