set stage_corners ss
source [file dirname [info script]]/../common/setup.tcl

# DATABASE
read_db $build/2_floorplan.odb
read_constraints $root/constraints/estampie_func.sdc
set_routing_layers -signal M2-[plan top_layer]
stage_hook place

# SRAM NETS
# A net that joins a tile pin straight to an SRAM pin runs in the pin channel, where no
# cell may stand. Repair placed its buffers outside the channel, up to 40 um off, and
# lengthened the net, so these nets are kept as they are during placement.
set block [ord::get_db_block]
set sram_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set ends [lsort -unique [lmap iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        expr {[$master getName] eq "lane" ? "tile" : ([$master isBlock] ? "sram" : "cell")}
    }]]
    if {$ends eq {sram tile}} {
        $net setDoNotTouch 1
        lappend sram_nets $net
    }
}
puts "tile to SRAM nets kept unbuffered: [llength $sram_nets]"

# PORT BUFFERS
buffer_ports

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.6

# REPAIR
estimate_parasitics -placement
repair_design {*}$repair_design_options
repair_timing -setup

# LEGALIZATION
detailed_placement
check_placement -verbose

# The SRAM nets are released before the database is saved, so that the hold repair
# after the clock tree may still pad them.
foreach net $sram_nets {
    $net setDoNotTouch 0
}

# UTILIZATION
# The rows cover exactly the free area, so cell area over row area is the utilization
# that counts at the top. Taps and end caps are counted in the area but not as cells.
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

# OUTPUTS
write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/3_place.v

# TIMING AT SS
# Each mode is timed in a session of its own on the saved layout.
foreach mode {func shift} {
    exec env MODE=$mode [info nameofexecutable] -exit $flow_dir/common/mode_check.tcl >@ stdout 2>@ stderr
}
