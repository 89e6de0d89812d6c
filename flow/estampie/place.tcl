source flow/common/setup.tcl

set build $::env(BUILD_DIR)
file mkdir $build/reports

read_db $build/2_floorplan.odb
read_sdc constraints/estampie_func.sdc

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.6

# REPAIR
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose

# TIMING AT SS
estimate_parasitics -placement

set report [open $build/reports/place_timing.rpt w]
puts $report "wns [format %.1f [worst_negative_slack -max -corner ss]] ps"
puts $report "tns [format %.1f [total_negative_slack -max -corner ss]] ps"
puts $report "worst slack [format %.1f [worst_slack -max -corner ss]] ps"
close $report
report_checks -corner ss -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -digits 1 > $build/reports/place_paths.rpt
report_checks -corner ss -path_delay max -group_path_count 100 -format end \
  > $build/reports/place_endpoints.rpt

# UTILIZATION
# The rows cover exactly the free area, so cell area over row area is the utilization
# that counts at the top. Taps are counted in the area but not as cells.
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
  }
}
set um2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set report [open $build/reports/place_utilization.rpt w]
puts $report [format "cells        %8d" $cells]
puts $report [format "taps         %8d" $taps]
puts $report [format "cell area    %8.1f um2" [expr {$cell_area / $um2}]]
puts $report [format "free area    %8.1f um2" [expr {$row_area / $um2}]]
puts $report [format "utilization  %8.1f %%" [expr {100 * $cell_area / $row_area}]]
close $report

write_db $build/3_place.odb
write_def $build/3_place.def
