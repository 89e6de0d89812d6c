set block [ord::get_db_block]

# FLOPS AND PORTS
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { lappend flops $inst }
}
set chain_count [llength [get_ports {scan_in[*]}]]
if {$chain_count != [llength [get_ports {scan_out[*]}]]} {
    error "scan_in and scan_out differ in width"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ORDER BY LOCATION
# Each chain climbs the west half of its strip and comes back down the east half, so
# that both of its ends lie at the south edge, where the scan pins are.
set by_x [lsort -integer -index 1 [lmap inst $flops { list $inst {*}[centre $inst] }]]
set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set per_chain [expr {double([llength $by_x]) / $chain_count}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $by_x [expr {round($chain * $per_chain)}] [expr {round(($chain + 1) * $per_chain) - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order {}
    foreach part [list [lrange $strip 0 $half-1] [lrange $strip $half end]] direction {up down} {
        set rows [dict create]
        foreach entry $part {
            lassign $entry inst x y
            dict lappend rows [expr {$y / $band}] $entry
        }
        set keys [lsort -integer [dict keys $rows]]
        if {$direction eq "down"} { set keys [lreverse $keys] }
        set east 1
        foreach key $keys {
            set walk [lsort -integer -index 1 [dict get $rows $key]]
            if {!$east} { set walk [lreverse $walk] }
            lappend order {*}[lmap entry $walk { lindex $entry 0 }]
            set east [expr {!$east}]
        }
    }
    lappend chains $order
}

# CHAINS TO PORTS
set port_pairs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pin_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    lappend port_pairs [list $chain [$pin_box xMin]]
}
set port_order [lmap pair [lsort -integer -index 1 $port_pairs] { lindex $pair 0 }]

# STITCH
# Each SI takes the previous QN, so the chain inverts at every flop. The port buffer of
# scan_out, fed by a tie cell until now, moves to the last flop's output.
set ties {}
set wire_um 0.0
foreach order $chains port $port_order {
    set previous [$block findNet "scan_in\[$port\]"]
    set previous_xy [centre [$block findBTerm "scan_in\[$port\]"]]
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set xy [centre $inst]
        set wire_um [expr {$wire_um + abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
        set previous [[$inst findITerm QN] getNet]
        set previous_xy $xy
    }
    set out_net [$block findNet "scan_out\[$port\]"]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
        error "scan_out\[$port\] is driven by [[$driver getMaster] getName], not by a port buffer"
    }
    set input [$driver findITerm A]
    lappend ties [$input getNet]
    $input disconnect
    $input connect $previous
    puts [format "scan chain %d: %d flops, scan_in\[%d\] to scan_out\[%d\]" $port [llength $order] $port $port]
}

# UNUSED TIE CELLS
foreach net [lsort -unique $ties] {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} continue
    foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $net
}
puts [format "scan stitch: %d flops in %d chains, %.0f um of Manhattan distance" \
    [llength $flops] $chain_count [ord::dbu_to_microns [expr {round($wire_um)}]]]
