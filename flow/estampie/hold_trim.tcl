# HOLD CELLS ON LATE PATHS
# The hold repair of the tree and route stages pads ends on estimated wires, and on the
# extracted layout many of its delay cells are not needed. A cell on a path within
# trim_aim of a setup miss at SS is removed if every end behind it keeps trim_margin of
# hold at SS and FF, on either edge, in func and in shift (shift_hold).
set trim_corners {ss ff}

proc trim_candidate {inst} {
    if {$inst eq "NULL" || [$inst isDoNotTouch]} { return 0 }
    set master [[$inst getMaster] getName]
    if {![string match HB* $master]} {
        if {![regexp {^(hold[0-9]+|port_hold_.*)$} [$inst getName]]} { return 0 }
        if {![string match BUF* $master]} { return 0 }
    }
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} { return 0 }
    if {[llength [$output getBTerms]] || [$output isSpecial] || [$input isSpecial]} { return 0 }
    if {[$output isDoNotTouch] || [$input isDoNotTouch]} { return 0 }
    # Loads that are kept untouched
    foreach iterm [$output getITerms] {
        if {[[$iterm getInst] isDoNotTouch]} { return 0 }
    }
    return 1
}

# HOLD BEHIND A CELL
# By corner: the hold left once the cell is gone, the hold now and the cell's largest
# delay, in ps. The two edges are read apart because a delay cell's rise and fall
# delays differ.
proc hold_through {name} {
    set found [dict create]
    foreach corner $::trim_corners {
        set left 1e6
        set worst 1e6
        set most 0.0
        foreach edge {-rise_through -fall_through} {
            set ends [find_timing_paths -path_delay min $edge [get_pins $name/Y] -corner $corner]
            if {![llength $ends]} continue
            set path_end [lindex $ends 0]
            set delay 0.0
            set input_arrival ""
            foreach point [get_property $path_end points] {
                set pin [get_full_name [get_property $point pin]]
                if {$pin eq "$name/A"} { set input_arrival [get_property $point arrival] }
                if {$pin eq "$name/Y" && $input_arrival ne ""} {
                    set delay [expr {[get_property $point arrival] - $input_arrival}]
                }
            }
            set slack [get_property $path_end slack]
            set left [expr {min($left, $slack - $delay)}]
            set worst [expr {min($worst, $slack)}]
            set most [expr {max($most, $delay)}]
        }
        dict set found $corner [list $left $worst $most]
    }
    return $found
}

# The shift session reads only the procedures above.
if {[info exists trim_procedures_only]} return

set block [ord::get_db_block]
set trim_removed 0
set trim_delay_ps 0.0
set trim_nets [dict create]
set trim_paths 0
# Func hold before removals
set func_start [dict create]
foreach inst [$block getInsts] {
    if {[trim_candidate $inst]} { dict set func_start [$inst getName] [hold_through [$inst getName]] }
}

# REMOVAL ROUNDS
for {set round 1} {$round <= 4} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $trim_aim -sort_by_slack]
    # The hold cells of every path are read before any removal, since a removal deletes
    # pins of other paths too.
    set paths {}
    foreach path_end $ends {
        set cells {}
        set previous_pin ""
        set previous_arrival 0.0
        foreach point [get_property $path_end points] {
            set name [get_full_name [get_property $point pin]]
            set arrival [get_property $point arrival]
            if {[string match */Y $name] && $previous_pin ne ""
                && [file dirname $previous_pin] eq [file dirname $name]} {
                lappend cells [list [file dirname $name] [expr {$arrival - $previous_arrival}]]
            }
            set previous_pin $name
            set previous_arrival $arrival
        }
        lappend paths $cells
    }
    set removed_in_round 0
    foreach path_cells $paths {
        set cells {}
        foreach entry $path_cells {
            lassign $entry name setup_delay
            set inst [$block findInst $name]
            if {[trim_candidate $inst]} { lappend cells [list $inst $setup_delay] }
        }
        if {![llength $cells]} continue

        # Budgets, then removals
        set chosen {}
        set taken [dict create ss 0.0 ff 0.0]
        set setup_taken 0.0
        foreach entry $cells {
            lassign $entry inst setup_delay
            set name [$inst getName]
            set now [hold_through $name]
            set keep 0
            set delays [dict create]
            foreach corner $trim_corners {
                lassign [dict get $now $corner] left worst most
                dict set delays $corner $most
                set budget [expr {$left - [dict get $taken $corner]}]
                if {[dict exists $shift_hold $name $corner] && [dict exists $func_start $name]} {
                    set lost [expr {[lindex [dict get $func_start $name $corner] 1] - $worst}]
                    set shift_budget [expr {[dict get $shift_hold $name $corner] - $lost \
                        - [dict get $taken $corner]}]
                    set budget [expr {min($budget, $shift_budget)}]
                }
                if {$budget < $trim_margin} { set keep 1 }
            }
            if {$keep} continue
            lappend chosen $inst
            foreach corner $trim_corners {
                dict set taken $corner [expr {[dict get $taken $corner] + [dict get $delays $corner]}]
            }
            set setup_taken [expr {$setup_taken + $setup_delay}]
        }
        foreach inst $chosen {
            set input [[$inst findITerm A] getNet]
            set output [[$inst findITerm Y] getNet]
            set loads [lmap iterm [$output getITerms] {
                expr {[$iterm isInputSignal] ? $iterm : [continue]}
            }]
            odb::dbInst_destroy $inst
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $input
            }
            odb::dbNet_destroy $output
            dict set trim_nets [$input getName] 1
            incr trim_removed
            incr removed_in_round
        }
        if {[llength $chosen]} {
            incr trim_paths
            set trim_delay_ps [expr {$trim_delay_ps + $setup_taken}]
        }
    }
    puts "hold trim round $round: [llength $ends] late ends, $removed_in_round cells removed"
    if {!$removed_in_round} break
}
puts [format "hold trim: %d delay cells removed on %d paths, %.1f ps at SS in all" \
    $trim_removed $trim_paths $trim_delay_ps]

# SMALLER HOLD CELLS
# On paths within trim_aim of a setup miss each remaining delay cell steps down while
# its ends keep trim_margin of hold in both modes. The cells at the input ports were
# chosen by rough figures and are often larger than needed.
set smaller_cell {
    HB4xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
    HB3xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R
    HB2xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R
}
proc hold_kept {name} {
    set now [hold_through $name]
    foreach corner $::trim_corners {
        lassign [dict get $now $corner] left worst most
        if {$worst < $::trim_margin} { return 0 }
        if {[dict exists $::shift_hold $name $corner] && [dict exists $::func_start $name]} {
            set lost [expr {[lindex [dict get $::func_start $name $corner] 1] - $worst}]
            if {[dict get $::shift_hold $name $corner] - $lost < $::trim_margin} { return 0 }
        }
    }
    return 1
}
set trim_resized 0
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $trim_aim -sort_by_slack]
set seen [dict create]
foreach path_end $ends {
    foreach point [get_property $path_end points] {
        set name [get_full_name [get_property $point pin]]
        if {![string match */Y $name]} continue
        set inst [$block findInst [file dirname $name]]
        if {![trim_candidate $inst] || [dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        while {[dict exists $smaller_cell [[$inst getMaster] getName]]} {
            set current [$inst getMaster]
            $inst swapMaster [[ord::get_db] findMaster [dict get $smaller_cell [$current getName]]]
            if {![hold_kept [$inst getName]]} {
                $inst swapMaster $current
                break
            }
            incr trim_resized
            dict set trim_nets [[[$inst findITerm A] getNet] getName] 1
            dict set trim_nets [[[$inst findITerm Y] getNet] getName] 1
        }
    }
}
puts "hold trim: $trim_resized steps to smaller delay cells on [llength $ends] ends within $trim_aim ps"
