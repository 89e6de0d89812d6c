# TIMING SUMMARY
set out [open $build/reports/place_timing.rpt w]
puts $out [format "wns %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "tns %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $out
report_checks -path_delay max -group_path_count 10 -digits 1 > $build/reports/place_paths.rpt
report_design_area > $build/reports/place_area.rpt

# CELL COUNT
set block [ord::get_db_block]
set counts [dict create cells 0 taps 0 flops 0 scan_flops 0 buffers 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict incr counts [expr {[string match TAPCELL* $master] ? "taps" : "cells"}]
    if {[string match SDF* $master]} { dict incr counts scan_flops }
    if {[string match DFF* $master] || [string match SDF* $master]} { dict incr counts flops }
    if {[string match BUF* $master]} { dict incr counts buffers }
}
set out [open $build/reports/place_cells.rpt w]
dict for {name count} $counts { puts $out [format "%-12s %d" $name $count] }
close $out

# WORST PATHS BY UNIT
report_checks -path_delay max -group_path_count 2000 -format end -digits 1 > $build/reports/place_endpoints.rpt
set units [dict create]
set fh [open $build/reports/place_endpoints.rpt]
foreach line [split [read $fh] \n] {
    if {![regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> endpoint slack]} continue
    if {$slack >= 0} continue
    set unit [regsub {[\[$].*$} [lindex [split $endpoint .] 0] ""]
    if {[dict exists $units $unit]} {
        lassign [dict get $units $unit] worst count
        dict set units $unit [list [expr {min($worst, $slack)}] [incr count]]
    } else {
        dict set units $unit [list $slack 1]
    }
}
close $fh
set out [open $build/reports/place_units.rpt w]
puts $out [format "%-40s %10s %8s" unit worst_ps failing]
foreach {unit figures} [lsort -stride 2 -real -index {1 0} $units] {
    puts $out [format "%-40s %10.1f %8d" $unit {*}$figures]
}
close $out
