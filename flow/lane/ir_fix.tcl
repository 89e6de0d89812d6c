set stage_corners tt
source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/ir_steps.tcl

# DATABASE
read_ir_stage 4_cts.odb lane_func.sdc

# ACTIVITY
# Data nets are set to 0.17 a cycle, which gives the tile about the 35.6 mW that sign-off
# read over the shadow phase of the virus, where each lane takes a primitive every cycle.
# The clock nets toggle twice a cycle through every gate, as in that phase.
set data_activity 0.17
set_power_activity -global -activity $data_activity
set supply 0.7
set scene [sta::find_corner tt]
set total_power [lindex [sta::design_power $scene] 3]

# CELL CURRENTS
set block [ord::get_db_block]
set current [dict create]
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    dict set current [$inst getName] [expr {[lindex [sta::instance_power $cell $scene] end] / $supply}]
}

# SOURCES
# The parent feeds each net over the tile's M7 pins, so every pin is a source along its
# whole length, a point every micron.
file mkdir $build/ir
foreach net {VDD VSS} {
    set volts [expr {$net eq "VDD" ? $supply : 0.0}]
    set out [open $build/ir/$net.vsrc w]
    foreach term [[$block findNet $net] getBTerms] {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                set size [ord::dbu_to_microns [$box getDX]]
                set y1 [ord::dbu_to_microns [$box yMax]]
                for {set y [ord::dbu_to_microns [$box yMin]]} {$y <= $y1} {set y [expr {$y + 1.0}]} {
                    puts $out [format "%.3f,%.3f,%.3f,%.3f" $x $y $size $volts]
                }
            }
        }
    }
    close $out
}

# ANALYSIS BEFORE
foreach net {VDD VSS} {
    set drops($net) [analyze $net $build/ir/${net}_before.csv]
    set first_drops($net) $drops($net)
    set before($net) [worst_point $drops($net)]
    write_drops $drops($net) $build/reports/ir_before_$net.csv
}

# GRID GEOMETRY
# The M1 and M2 rails reach M5 only where a strap of their own net crosses them, and
# between two such crossings a rail of 0.018 um carries every cell of the segment. A
# column is a VDD strap with its VSS partner, and a cell centred on it draws from both
# via stacks at once.
proc strap_centres {net layer} {
    set vertical [expr {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"}]
    set centres {}
    foreach swire [[$::block findNet $net] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer} continue
            if {$vertical} {
                lappend centres [expr {([$wire xMin] + [$wire xMax]) / 2}]
            } else {
                lappend centres [expr {([$wire yMin] + [$wire yMax]) / 2}]
            }
        }
    }
    lsort -integer -unique $centres
}
set straps(VDD) [strap_centres VDD M5]
set straps(VSS) [strap_centres VSS M5]
set m6_straps [strap_centres VDD M6]
set columns {}
foreach vdd $straps(VDD) {
    set partner [lindex $straps(VSS) 0]
    foreach vss $straps(VSS) {
        if {abs($vss - $vdd) < abs($partner - $vdd)} { set partner $vss }
    }
    lappend columns [expr {($vdd + $partner) / 2}]
}
set column_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]

# ROWS AND BLOCKED SPANS
set rows [$block getRows]
set first_row [lindex $rows 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set row_y0 [lindex [$first_row getOrigin] 1]
set row_count [llength $rows]
foreach row $rows {
    set index [expr {([lindex [$row getOrigin] 1] - $row_y0) / $row_height}]
    set row_box [$row getBBox]
    set row_span($index) [list [$row_box xMin] [$row_box xMax]]
    set row_orient($index) [$row getOrient]
    set blocked($index) {}
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {LOCKED FIXED FIRM}} continue
    set box [$inst getBBox]
    set index [expr {([$box yMin] - $row_y0) / $row_height}]
    if {[info exists blocked($index)]} { lappend blocked($index) [list [$box xMin] [$box xMax]] }
}

# NETLIST AND PLACEMENT BEFORE
set start [dict create]
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# SLOTS
# Two moved cells on one column keep a row between them, so that no rail node carries
# two of them. A column takes at most three moved cells in each band between two M6
# straps, because the M5 strap of 0.12 um carries their current up to M6, and without
# that cap the eight gate roots of the queue piled onto one column, whose drop then rose
# above the worst before the fix.
set row_reach 8
set band_cap 3
set column_rows [dict create]
set band_load [dict create]

proc band_of {y} {
    set index 0
    foreach strap $::m6_straps {
        if {$strap <= $y} { incr index }
    }
    return $index
}

# A gate root moves with the clock gate that drives it alone, by the same offset, so
# that the wire between them keeps its length. The ICGx1 is weak, and a root moved 5 um
# away from its gate delayed its whole branch by 12 ps, while a gate drawn up to its root
# advanced the branch by 16 ps.
proc gate_of {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set driver ""
        set loads 0
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} { set driver [$other getInst] } else { incr loads }
        }
        if {$driver ne "" && $loads == 1 && [string match ICG* [[$driver getMaster] getName]]} {
            return $driver
        }
    }
    return ""
}

proc free_span {row x0 x1} {
    lassign $::row_span($row) x_min x_max
    if {$x0 < $x_min || $x1 > $x_max} { return 0 }
    foreach span $::blocked($row) {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { return 0 }
    }
    return 1
}

proc find_slot {inst} {
    global columns column_pitch row_height row_y0 row_count row_span column_rows
    global site_width row_reach band_load band_cap
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] old_x old_y
    set centre [expr {$old_x + $width / 2}]
    set home [expr {($old_y - $row_y0) / $row_height}]
    set gate [gate_of $inst]
    if {$gate ne ""} {
        set gate_width [[$gate getMaster] getWidth]
        lassign [$gate getLocation] gate_x gate_y
    }
    set best {}
    set best_cost inf
    foreach column $columns {
        if {abs($column - $centre) > $column_pitch} continue
        set used [expr {[dict exists $column_rows $column] ? [dict get $column_rows $column] : {}}]
        for {set row [expr {$home - $row_reach}]} {$row <= $home + $row_reach} {incr row} {
            if {$row < 0 || $row >= $row_count} continue
            set x_min [lindex $row_span($row) 0]
            set x [expr {$x_min + round(double($column - $width / 2 - $x_min) / $site_width) * $site_width}]
            set y [expr {$row_y0 + $row * $row_height}]
            set cost [expr {abs($x - $old_x) + abs($y - $old_y)}]
            if {$cost >= $best_cost || ![free_span $row $x [expr {$x + $width}]]} continue
            set key $column,[band_of [expr {$y + $row_height / 2}]]
            if {[dict exists $band_load $key] && [dict get $band_load $key] >= $band_cap} continue
            set crowded 0
            foreach other $used {
                if {abs($other - $row) <= 1} { set crowded 1 }
            }
            if {$crowded} continue
            set moves [list [list $inst $x $y $row]]
            if {$gate ne ""} {
                set new_gate_x [expr {$gate_x + $x - $old_x}]
                set gate_row [expr {$row + ($gate_y - $old_y) / $row_height}]
                if {$gate_row < 0 || $gate_row >= $row_count} continue
                if {![free_span $gate_row $new_gate_x [expr {$new_gate_x + $gate_width}]]} continue
                set cost [expr {2 * $cost}]
                if {$cost >= $best_cost} continue
                lappend moves [list $gate $new_gate_x [expr {$row_y0 + $gate_row * $row_height}] $gate_row]
            }
            set best [list $moves $row $column $key]
            set best_cost $cost
        }
    }
    return $best
}

# CANDIDATES
# Only cells that draw at least 10 uA on the rail segment of the worst pin may move. At
# this activity that takes in the 582 buffers of the clock tree and nothing else, since
# no flop or gate draws 8 uA.
set hot_current 10e-6
proc candidates {net drops worst} {
    lassign $worst - x y
    set x_dbu [ord::microns_to_dbu $x]
    set left -1
    set right inf
    foreach strap $::straps($net) {
        if {$strap <= $x_dbu} { set left $strap } elseif {$right eq "inf"} { set right $strap }
    }
    set found {}
    dict for {name point} $drops {
        lassign $point px py
        if {abs($py - $y) > 0.001} continue
        set px_dbu [ord::microns_to_dbu $px]
        if {$px_dbu < $left || $px_dbu > $right} continue
        if {[dict exists $::moved $name] || [dict exists $::no_slot $name]} continue
        if {![dict exists $::current $name] || [dict get $::current $name] < $::hot_current} continue
        lappend found [list $name [dict get $::current $name]]
    }
    lsort -real -decreasing -index 1 $found
}

# FIX
# The fix stops at 0.75% of the supply, which leaves a fifth of the 0.96% limit for the
# difference between this estimate on the placement and sign-off's on the routed tile.
# It also stops when the worst segment holds no cell that may move, since the rest of
# the drop is then in the straps above.
set target [expr {0.0075 * $supply}]
set moved [dict create]
set no_slot [dict create]
set max_moves 200
set rounds 0
while {[dict size $moved] < $max_moves} {
    set order [lsort -real -decreasing -index 1 [list \
        [list VDD [lindex [worst_point $drops(VDD)] 3]] [list VSS [lindex [worst_point $drops(VSS)] 3]]]]
    if {[lindex $order 0 1] <= $target} break
    incr rounds
    set net [lindex $order 0 0]
    set worst [worst_point $drops($net)]
    set slot {}
    foreach candidate [candidates $net $drops($net) $worst] {
        set name [lindex $candidate 0]
        set inst [$block findInst $name]
        set slot [find_slot $inst]
        if {$slot ne ""} break
        puts "ir fix: no slot for $name"
        dict set no_slot $name 1
    }
    if {$slot eq ""} {
        puts [format "ir fix: %s %.2f mV at %s, no cell on its segment may move" \
            $net [expr {[lindex $worst 3] * 1e3}] [lindex $worst 0]]
        break
    }
    lassign $slot moves row column key
    puts [format "ir fix: %s %.2f mV at %s, %s moves" $net [expr {[lindex $worst 3] * 1e3}] [lindex $worst 0] \
        [join [lmap move $moves { [lindex $move 0] getName }] " with "]]
    foreach move $moves {
        lassign $move cell x y cell_row
        $cell setOrient $row_orient($cell_row)
        $cell setLocation $x $y
        $cell setPlacementStatus LOCKED
        lappend blocked($cell_row) [list $x [expr {$x + [[$cell getMaster] getWidth]}]]
        dict set moved [$cell getName] $net
    }
    dict lappend column_rows $column $row
    dict incr band_load $key

    detailed_placement
    foreach net {VDD VSS} {
        set drops($net) [analyze $net $build/ir/${net}_round.csv]
    }
}
puts "ir fix: [dict size $moved] cells moved in $rounds rounds"

# RELEASE
dict for {name -} $moved {
    [$block findInst $name] setPlacementStatus PLACED
}
check_placement -verbose

# NETLIST CHECK
set displaced {}
set count [dict size $start]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} { error "ir fix: $name was added" }
    lassign [dict get $start $name] master x y
    if {[[$inst getMaster] getName] ne $master} { error "ir fix: $name changed from $master" }
    lassign [$inst getLocation] new_x new_y
    set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
    if {$distance} { lappend displaced [list $name $distance $x $y $new_x $new_y] }
    incr count -1
}
if {$count} { error "ir fix: $count instances were removed" }
set displaced [lsort -integer -decreasing -index 1 $displaced]

# ANALYSIS AFTER
foreach net {VDD VSS} {
    set drops($net) [analyze $net $build/ir/${net}_after.csv]
    set after($net) [worst_point $drops($net)]
    write_drops $drops($net) $build/reports/ir_after_$net.csv
}

# OUTPUTS
write_db $build/4_ir.odb
write_def $build/4_ir.def

# CLOCK REPORT
file delete $build/reports/ir_insertion.rpt
foreach corner {ss tt ff} {
    exec env CORNER=$corner STAGE=4_ir REPORT=ir_insertion \
        [info nameofexecutable] -exit $flow_dir/common/clock_report.tcl >@ stdout 2>@ stderr
}

# REPORT
set moved_names [dict keys $moved]
set moved_max {"" 0}
set other_max {"" 0}
set other_count 0
foreach entry $displaced {
    lassign $entry name distance
    if {$name in $moved_names} {
        if {$distance > [lindex $moved_max 1]} { set moved_max [list $name $distance] }
    } else {
        incr other_count
        if {$distance > [lindex $other_max 1]} { set other_max [list $name $distance] }
    }
}
set out [open $build/reports/ir_fix.rpt w]
puts $out [format "power             %.1f mW at TT, data activity %s, clocks at full rate" \
    [expr {$total_power * 1e3}] $data_activity]
puts $out "sources           M7 pins of each net"
foreach net {VDD VSS} {
    puts $out [format "%s before        %s" $net [point_text $before($net)]]
    puts $out [format "%s after         %s" $net [point_text $after($net)]]
}
puts $out [format "target            %.2f mV (0.75%%)" [expr {$target * 1e3}]]
set gate_count 0
foreach name $moved_names {
    if {[string match ICG* [[[$block findInst $name] getMaster] getName]]} { incr gate_count }
}
puts $out "moved             [dict size $moved] cells in $rounds rounds, $gate_count of them clock gates with their roots"
puts $out [format "moved_max_um      %.3f (%s)" [ord::dbu_to_microns [lindex $moved_max 1]] [lindex $moved_max 0]]
puts $out "legalized         $other_count other cells"
puts $out [format "legalized_max_um  %.3f (%s)" [ord::dbu_to_microns [lindex $other_max 1]] [lindex $other_max 0]]
puts $out ""
puts $out "Moved cells, with the drop at their own pin of the net that chose them"
puts $out [format "%-34s %-19s %10s %4s %9s %8s %17s %17s %7s" \
    instance master current_ua net before_mv after_mv from to move_um]
foreach entry $displaced {
    lassign $entry name distance x y new_x new_y
    if {$name ni $moved_names} continue
    set net [dict get $moved $name]
    puts $out [format "%-34s %-19s %10.1f %4s %9.2f %8.2f %17s %17s %7.3f" $name \
        [[[$block findInst $name] getMaster] getName] [expr {[dict get $current $name] * 1e6}] $net \
        [expr {[lindex [dict get $first_drops($net) $name] 2] * 1e3}] \
        [expr {[lindex [dict get $drops($net) $name] 2] * 1e3}] \
        [format "(%.3f, %.3f)" [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        [format "(%.3f, %.3f)" [ord::dbu_to_microns $new_x] [ord::dbu_to_microns $new_y]] \
        [ord::dbu_to_microns $distance]]
}
close $out

write_maps [dict create VDD $before(VDD) VSS $before(VSS)]
