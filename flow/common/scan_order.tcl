proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Next SI along a shift path
# Repair may have put buffers or pairs of inverters between a QN and the next SI, so an
# odd count of inverters on the way is an error.
proc scan_next {net scan_out} {
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $scan_out} { return [list end $net] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                if {$inversions % 2} { error "shift path into [$inst getName] inverts" }
                return [list flop $iterm]
            }
            if {[regexp {^(BUF|INV)} $master]} {
                set step [string match INV* $master]
                lappend queue [list [[$inst findITerm Y] getNet] [expr {$inversions + $step}]]
            }
        }
    }
    error "shift path from [$net getName] reaches neither a flop nor $scan_out"
}

# Leaf changes along a chain
proc leaf_changes {order} {
    set changes 0
    set previous ""
    foreach inst $order {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} { incr changes }
        set previous $leaf
    }
    return $changes
}

# SCAN ORDER BY LEAF
# The flops between the first and last of each chain are grouped by clock leaf, so that
# most shift paths share their clock down to the leaf and the derates of two branches
# leave their hold alone.
proc order_chains_by_leaf {chains} {
    set block [ord::get_db_block]
    set reordered 0
    set changes_before 0
    set changes_after 0
    set shift_buffers {}
    foreach chain $chains {
        set scan_out "scan_out\[$chain\]"

        # WALK THE CHAIN
        set order {}
        set seen [dict create]
        set net [$block findNet "scan_in\[$chain\]"]
        set in_net ""
        while {1} {
            lassign [scan_next $net $scan_out] kind found
            if {$kind eq "end"} break
            set inst [$found getInst]
            if {[dict exists $seen $inst]} { error "chain $chain runs in a loop at [$inst getName]" }
            dict set seen $inst 1
            if {$in_net eq ""} { set in_net [$found getNet] }
            if {[llength $order]} {
                set driver [scan_driver [$found getNet]]
                if {[regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
                    lappend shift_buffers [$driver getInst]
                }
            }
            lappend order $inst
            set net [[$inst findITerm QN] getNet]
        }
        if {[llength $order] < 3} {
            incr reordered [llength $order]
            continue
        }
        incr changes_before [leaf_changes $order]
        set first [lindex $order 0]
        set last [lindex $order end]

        # GROUP BY LEAF
        set leaves [dict create]
        foreach inst [lrange $order 1 end-1] {
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set first_leaf [[[$first findITerm CLK] getNet] getName]
        set last_leaf [[[$last findITerm CLK] getNet] getName]
        set new_order [list $first]
        if {[dict exists $leaves $first_leaf]} {
            lappend new_order {*}[dict get $leaves $first_leaf]
            dict unset leaves $first_leaf
        }
        set tail {}
        if {$last_leaf ne $first_leaf && [dict exists $leaves $last_leaf]} {
            set tail [dict get $leaves $last_leaf]
            dict unset leaves $last_leaf
        }
        dict for {leaf insts} $leaves { lappend new_order {*}$insts }
        lappend new_order {*}$tail $last
        if {[llength $new_order] != [llength $order]} {
            error "chain $chain holds [llength $order] flops before the new order and [llength $new_order] after"
        }

        # RESTITCH
        set previous $in_net
        foreach inst $new_order {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        incr changes_after [leaf_changes $new_order]
        incr reordered [llength $new_order]
    }

    # UNLOADED BUFFERS
    set removed 0
    set gone [dict create]
    set queue [lsort -unique $shift_buffers]
    while {[llength $queue]} {
        set queue [lassign $queue buffer]
        if {[dict exists $gone $buffer]} continue
        set output [[$buffer findITerm Y] getNet]
        if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
        set input [[$buffer findITerm A] getNet]
        dict set gone $buffer 1
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
        incr removed
        set driver [scan_driver $input]
        if {$driver ne "" && [regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            lappend queue [$driver getInst]
        }
    }
    puts "scan order by leaf: $reordered flops in [llength $chains] chains, leaf changes\
        $changes_before before and $changes_after after, $removed shift path buffers removed"
    return [dict create flops $reordered changes_before $changes_before changes_after $changes_after \
        buffers_removed $removed]
}
