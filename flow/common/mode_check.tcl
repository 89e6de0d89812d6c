set stage_corners ss
source [file dirname [info script]]/setup.tcl

read_db $build/3_place.odb
set_routing_layers -signal M2-[plan top_layer]
stage_hook place
read_constraints $root/constraints/${level}_$::env(MODE).sdc
estimate_parasitics -placement
check_constraints $build/reports/place_constraints_$::env(MODE).rpt
set out [open $build/reports/place_timing_$::env(MODE).rpt w]
puts $out [format "wns %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "tns %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
# Hold with ideal clocks, before the tree and its repair.
puts $out [format "hold_wns %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $out [format "hold_tns %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $out
report_checks -path_delay min -group_path_count 5 -digits 1 > $build/reports/place_hold_$::env(MODE).rpt

if {$::env(MODE) eq "func"} {
    source $flow_dir/common/place_reports.tcl
}
