set stage_corners {ss ff}
source [file dirname [info script]]/../common/setup.tcl

# DATABASE
read_db $build/3_place.odb
read_constraints $root/constraints/estampie_func.sdc
set_routing_layers -signal M2-[plan top_layer]
set cts_options {}
stage_hook top_cts

set block [ord::get_db_block]
set sram_early_ff 70.0      ;# aim for the SRAM clock pins at FF, ps before the registers
set sram_early_ss 100.0     ;# and at SS
set sram_early_ss_limit 140.0   ;# latest SRAM lead at SS, which the tile's write paths and read data budget allow
# The hold margin covers only the gap to sign-off's extraction, because the repair
# already keeps the share of hold that switching neighbours take. At 5 ps, 2,127
# endpoints of the top took a buffer for the margin alone, most of them short shift paths.
set hold_margin 2

# CLOCK ROOTS
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc root_net {port} {
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { return [$output getNet] }
            }
        }
    }
    error "no clock mux behind $port"
}
proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set clk_root [root_net clk]
set ring_root [root_net ring_clk]

# BLOCK CLOCK PINS
# The clock pins of the SRAMs and tiles are taken off before the tree and hung on the
# register tree after it, each at its own arrival. The tree builder would put them on
# one macro tree and balance the tiles' insertion by delaying the whole register tree.
set sram_pins {}
set tile_pins {}
foreach iterm [$clk_root getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "lane"} {
        dict lappend tile_pins $inst $iterm
    } else {
        dict lappend sram_pins $inst $iterm
    }
    $iterm disconnect
}
puts "block clock pins off the tree: [dict size $sram_pins] SRAMs, [dict size $tile_pins] tiles"

# TILE INSERTION
set tile_insertion [dict create]
set fh [open $build/../lane/reports/eco_clock.rpt]
set tile_corner ""
foreach line [split [read $fh] \n] {
    regexp {^corner (\S+)} $line -> tile_corner
    if {[regexp {insertion_mean_ps\s+(\S+)} $line -> value]} {
        dict set tile_insertion $tile_corner $value
    }
}
close $fh
foreach corner {ss ff} {
    if {![dict exists $tile_insertion $corner]} { error "no tile insertion at $corner" }
}

# CLOCK TREE
# BUFx24 beside BUFx12 took 75 ps off the insertion of the registers at SS, and clusters
# of 32 within 60 um took 10 ps more against 24 within 40 um. The clock gates are not
# copied, although the enables of the gates of 300 and more registers, some from ports,
# see the clock up to 330 ps before the registers. A copy of each gate for each cluster
# of its registers cut that to 40 ps, but the equivalence check left the copies without
# a partner.
estimate_parasitics -placement
unset_dont_use ICG*
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_R -buf_list {BUFx24_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_size 32 -sink_clustering_max_diameter 60 {*}$cts_options
set_dont_use ICG*
report_cts -out_file $build/reports/cts_tree.rpt
estimate_parasitics -placement

# RING TREE DELAY
# The short ring tree is delayed by buffers at its root until the ring registers see
# the mean arrival of the clk registers, because in shift both roots carry scan_clk and
# the crossings are timed for hold. ring_clk has a period of 5 ns and its port budgets
# follow the tree, so func loses nothing.
proc arrival {pin {property arrival_max_rise}} {
    get_property [get_pins $pin] $property
}
proc tree_registers {root} {
    set registers {}
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master]} {
                lappend queue [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                lappend registers $inst
            }
        }
    }
    return $registers
}
proc register_mean {root {property arrival_max_rise}} {
    set arrivals [lmap inst [tree_registers $root] { arrival [$inst getName]/CLK $property }]
    expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}
set ring_box [[[driver_of $ring_root] getInst] getBBox]
set ring_xy [list [ord::dbu_to_microns [$ring_box xMin]] [ord::dbu_to_microns [$ring_box yMin]]]
set ring_delays 0
while {[register_mean $clk_root] - [register_mean $ring_root] > 25.0 && $ring_delays < 16} {
    insert_buffer -net [$ring_root getName] -buffer_cell BUFx12_ASAP7_75t_R -location $ring_xy \
        -buffer_name ring_delay -net_name ring_delay
    estimate_parasitics -placement
    incr ring_delays
}
puts [format "ring tree delayed by %d buffers: ring %.1f ps, clk %.1f ps at SS" $ring_delays \
    [register_mean $ring_root] [register_mean $clk_root]]

# FEED ROOT
# The feeds that must start at the clock mux hang on a buffer of their own, because 13
# of them on the mux output slowed the mux and the whole register tree by 50 ps.
set mux [[driver_of $clk_root] getInst]
set feed_root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL] clk_feed_root]
set feed_net [odb::dbNet_create $block clk_feed]
$feed_net setSigType CLOCK
[$feed_root findITerm A] connect $clk_root
[$feed_root findITerm Y] connect $feed_net
$feed_root setLocation {*}[$mux getLocation]
$feed_root setPlacementStatus PLACED
detailed_placement
estimate_parasitics -placement

# REGISTER TREE
set early arrival_min_rise
set late arrival_max_rise
set tree_nets {}
set queue [list $clk_root]
while {[llength $queue]} {
    set queue [lassign $queue net]
    set driver [driver_of $net]
    set pin [[$driver getInst] getName]/[[$driver getMTerm] getName]
    dict set tree_nets [$net getName] [list [arrival $pin $early] [arrival $pin $late] \
        {*}[centre [$driver getInst]]]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend queue [[$inst findITerm Y] getNet]
        }
    }
}
set register_mean [register_mean $clk_root $early]
set register_mean_ss [register_mean $clk_root $late]
set clk_root_name [$clk_root getName]

# HANG THE BLOCKS
# Each block has a feed of its own from beside the driver of a tree net, with repeaters
# at most 60 um apart and trim buffers at the block. Fed at the block, long wires loaded
# the upper levels of the tree and delayed every register by about 170 ps.
# - The SRAMs aim at 70 ps before the register mean at FF and must stay at least 60 ps
#   early there. Their RVT feeds slow from FF to SS a little more than the tree, which
#   brings them about 100 ps early at SS, where the tile's write paths into them end.
#   An SRAM at the die's end that no RVT feed reaches in time gets SLVT repeaters, with
#   RVT trims to set its time.
# - The tiles aim at the register mean less their own insertion, at SS first. Their
#   SLVT repeaters reach a tile at the die's end in time and slow from FF to SS less
#   than the tile's own tree does.
set repeater_spacing [ord::microns_to_dbu 60]
set spine_y [expr {round([tcl::mathop::+ {*}[lmap {inst pins} $tile_pins { lindex [centre [lindex $pins 0]] 1 }]] \
    / double([dict size $tile_pins]))}]
set feed_cells {sram BUFx24_ASAP7_75t_R tile BUFx24_ASAP7_75t_SL}
set fast_cell BUFx24_ASAP7_75t_SL
set trim_cell BUFx4_ASAP7_75t_R
set trim_step {ff 17.0 ss 33.0}     ;# rough delay of one trim at each corner

# Candidate nets, latest first
proc window_nets {aim corner x y} {
    set stage [dict get {ss 40.0 ff 22.0} $corner]
    set found {}
    dict for {name figures} $::tree_nets {
        if {$name eq $::clk_root_name} continue
        lassign $figures time_ff time_ss net_x net_y
        set time [expr {$corner eq "ff" ? $time_ff : $time_ss}]
        set guess [expr {$time + (1 + (abs($net_x - $x) + abs($net_y - $y)) / $::repeater_spacing) * $stage}]
        if {$time > $aim - 10.0} continue
        lappend found [list $name $guess]
    }
    if {![llength $found]} { error "no tree net before [format %.0f $aim] ps at $corner" }
    set found [lsort -real -decreasing -index 1 $found]
    set within [lmap candidate $found { expr {[lindex $candidate 1] <= $aim + 40.0 ? $candidate : [continue]} }]
    if {![llength $within]} { set within [lrange $found end-2 end] }
    lrange [lmap candidate $within { lindex $candidate 0 }] 0 9
}

proc feed {buffer name trims cell_name} {
    set block [ord::get_db_block]
    $buffer swapMaster [[ord::get_db] findMaster $cell_name]
    set prefix [string map {_clock_buffer ""} [$buffer getName]]
    set block_net [$block findNet ${prefix}_clock]
    foreach kind {repeater trim} {
        for {set index 0} {[set cell [$block findInst ${prefix}_clock_${kind}_$index]] ne "NULL"} {incr index} {
            set net [[$cell findITerm A] getNet]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
        }
    }
    set output [$buffer findITerm Y]
    $output disconnect
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [$block findNet $name]
    lassign [lrange [dict get $::tree_nets $name] 2 3] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set pin [lindex [lmap iterm [$block_net getITerms] {
        expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]} }] 0]
    lassign [centre $pin] pin_x pin_y
    # The way runs down to the spine's middle line, along it and out to the pin, since
    # the tiles stand on either side of the spine and would push a straight way aside.
    set corners [list [list $x $y] [list $x $::spine_y] [list $pin_x $::spine_y] [list $pin_x $pin_y]]
    set length 0
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        incr length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set repeaters [expr {$length / $::repeater_spacing}]
    set places {}
    for {set index 0} {$index < $repeaters} {incr index} {
        set along [expr {double($length) * ($index + 1) / ($repeaters + 1)}]
        foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
            set span [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
            if {$along <= $span} {
                set share [expr {$span ? $along / $span : 0.0}]
                lappend places repeater [list \
                    [expr {round([lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0]))}] \
                    [expr {round([lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1]))}]]
                break
            }
            set along [expr {$along - $span}]
        }
    }
    for {set index 0} {$index < $trims} {incr index} {
        lappend places trim [list $pin_x $pin_y]
    }

    set driver $output
    set counts {repeater 0 trim 0}
    foreach {kind at} $places {
        set index [dict get $counts $kind]
        dict incr counts $kind
        set master [expr {$kind eq "trim" ? [[ord::get_db] findMaster $::trim_cell] : [$buffer getMaster]}]
        set net [odb::dbNet_create $block ${prefix}_clock_${kind}_net_$index]
        $net setSigType CLOCK
        $driver connect $net
        set cell [odb::dbInst_create $block $master ${prefix}_clock_${kind}_$index]
        [$cell findITerm A] connect $net
        $cell setLocation {*}$at
        $cell setPlacementStatus PLACED
        set driver [$cell findITerm Y]
    }
    $driver connect $block_net
}

proc aims {kind} {
    if {$kind eq "sram"} {
        return [list ff [expr {$::register_mean - $::sram_early_ff}] [expr {$::register_mean_ss - $::sram_early_ss}]]
    }
    list ss [expr {$::register_mean_ss - [dict get $::tile_insertion ss]}] \
        [expr {$::register_mean - [dict get $::tile_insertion ff]}]
}

set hangs {}
proc hang {inst pins kind name} {
    set block [ord::get_db_block]
    lassign [centre [lindex $pins 0]] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $::feed_cells $kind]] \
        ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    foreach iterm $pins { $iterm connect $net }
    lassign [aims $kind] corner aim
    set nets [window_nets $aim $corner $x $y]
    feed $buffer [lindex $nets 0] 0 [dict get $::feed_cells $kind]
    lappend ::hangs [dict create buffer $buffer pins $pins kind $kind nets $nets net_index 0 trims 0 \
        cell [dict get $::feed_cells $kind] seen {} done 0 best_score "" best_state "" best_arrivals ""]
}
set hung 0
dict for {inst pins} $sram_pins {
    hang $inst $pins sram sram_$hung
    incr hung
}
dict for {inst pins} $tile_pins {
    hang $inst $pins tile [$inst getName]
}

# Every round measures again, since the feeds load the tree. A feed takes trims on or
# off by its error at its main corner or moves to the next earlier tree net, and keeps
# the best state seen over both corners.
for {set round 0} {$round < 24} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set register_mean [register_mean $clk_root $early]
    set register_mean_ss [register_mean $clk_root $late]
    set open 0
    set index 0
    foreach entry $hangs {
        dict with entry {
            lassign [aims $kind] corner aim aim_other
            set arrivals {}
            foreach property [list $early $late] {
                lappend arrivals [tcl::mathfunc::max {*}[lmap pin $pins {
                    arrival [[$pin getInst] getName]/[[$pin getMTerm] getName] $property }]]
            }
            lassign [expr {$corner eq "ff" ? $arrivals : [lreverse $arrivals]}] arrival arrival_other
            set score [expr {abs($arrival - $aim) + abs($arrival_other - $aim_other)}]
            if {$kind eq "sram" && $arrival > $register_mean - $sram_early_ff + 10.0} {
                set score [expr {$score + 1000.0}]
            }
            if {$kind eq "sram" && $arrival_other < $register_mean_ss - $sram_early_ss_limit} {
                set score [expr {$score + 1000.0}]
            }
            set state [list [lindex $nets $net_index] $trims $cell]
            if {$best_score eq "" || $score < $best_score} {
                set best_score $score
                set best_state $state
                set best_arrivals $arrivals
            }
            lappend seen $state
            set miss [expr {$arrival - $aim}]
            set step [dict get $trim_step $corner]
            if {!$done && abs($miss) > 6.0} {
                if {$miss < 0} {
                    incr trims [expr {max(1, round(-$miss / $step))}]
                } elseif {$trims > 0} {
                    set trims [expr {max(0, $trims - max(1, round($miss / $step)))}]
                } elseif {$net_index + 1 < [llength $nets]} {
                    incr net_index
                } elseif {$cell ne $fast_cell} {
                    set cell $fast_cell
                    set net_index 0
                } else {
                    set done 1
                }
                if {[list [lindex $nets $net_index] $trims $cell] in $seen} { set done 1 }
            } else {
                set done 1
            }
            if {$done} {
                feed $buffer {*}$best_state
            } else {
                feed $buffer [lindex $nets $net_index] $trims $cell
                incr open
            }
        }
        lset hangs $index $entry
        incr index
    }
    if {!$open} break
}
detailed_placement
estimate_parasitics -placement
set out [open $build/reports/cts_hang.rpt w]
puts $out [format "%-24s %-5s %9s %9s  %s" block kind ff_ps ss_ps feed]
foreach entry $hangs {
    dict with entry {
        puts $out [format "%-24s %-5s %9.1f %9.1f  %s, %d trims, %s" [[[lindex $pins 0] getInst] getName] \
            $kind {*}$best_arrivals {*}$best_state]
    }
}
close $out

# SCAN ORDER BY LEAF
# Each top chain is ordered again so that the flops of one leaf follow each other, a
# shift path then shares its clock up to the leaf and the derates leave its hold alone.
# Inverters in the shift paths are passed like buffers, since a chain inverts
# at every flop anyway and the scan shift check traces its parity. Timing repair
# can put a clock inverter (CKINVDC) into a shift path.
proc shift_repeater {inst} {
    regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}
proc next_in_chain {net scan_out} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $scan_out} { return [list end $net] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $iterm] }
            if {[shift_repeater $inst]} { lappend queue [[$inst findITerm Y] getNet] }
        }
    }
    error "shift path from [$net getName] ends nowhere"
}

set reordered 0
set shift_buffers {}
set chain_means {}
foreach tree_root [list $clk_root $ring_root] {
    lappend chain_means [register_mean $tree_root arrival_max_rise] [register_mean $tree_root arrival_min_rise]
}
for {set chain 32} {$chain <= 40} {incr chain} {
    set order {}
    set net [$block findNet "scan_in\[$chain\]"]
    set in_net ""
    while {1} {
        lassign [next_in_chain $net "scan_out\[$chain\]"] kind found
        if {$kind eq "end"} break
        if {$in_net eq ""} { set in_net [$found getNet] }
        if {[llength $order]} {
            set driver [driver_of [$found getNet]]
            if {[shift_repeater [$driver getInst]]} { lappend shift_buffers [$driver getInst] }
        }
        lappend order [$found getInst]
        set net [[[lindex $order end] findITerm QN] getNet]
    }
    # The chain end is moved at the first buffer back from the port whose input net has
    # other loads. Repair may have put the last flop's functional loads and the port on one
    # buffer, whose input must then stay where it is.
    if {[llength [$found getITerms]] != 1} {
        error "scan_out\[$chain\] shares its net with other loads"
    }
    set out_buffer [[driver_of $found] getInst]
    set last_net [[[lindex $order end] findITerm QN] getNet]
    while {1} {
        set input_net [[$out_buffer findITerm A] getNet]
        if {$input_net eq $last_net || [llength [$input_net getITerms]] != 2} break
        set driver [[driver_of $input_net] getInst]
        if {![shift_repeater $driver]} break
        set out_buffer $driver
    }

    set leaves {}
    set first {}
    set index 0
    foreach inst $order {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {![dict exists $leaves $leaf]} { dict set first $leaf $index }
        dict lappend leaves $leaf $inst
        incr index
    }
    # The leaf whose first flop is nearest the register mean at SS and at FF goes last,
    # and the first leaf stays. The last flop drives scan_out, a port path in func, and
    # sign-off holds its clock within 5% of the period of the mean at every corner.
    # Chain 40 holds the ring registers.
    lassign [lrange $chain_means [expr {$chain == 40 ? 2 : 0}] end] chain_mean_ss chain_mean_ff
    set leaf_order [lmap {leaf position} [lsort -stride 2 -integer -index 1 $first] { set leaf }]
    set best_leaf ""
    set best_gap 1e9
    foreach leaf [lrange $leaf_order 1 end] {
        set pin [[lindex [dict get $leaves $leaf] 0] getName]/CLK
        set gap [expr {max(abs([arrival $pin arrival_max_rise] - $chain_mean_ss),
                           abs([arrival $pin arrival_min_rise] - $chain_mean_ff))}]
        if {$gap < $best_gap} { set best_leaf $leaf; set best_gap $gap }
    }
    if {$best_leaf ne ""} {
        set leaf_order [concat [lsearch -all -inline -not -exact $leaf_order $best_leaf] [list $best_leaf]]
        puts [format "scan chain %d ends on leaf %s, %.1f ps from the register mean" $chain $best_leaf $best_gap]
    }
    set new_order {}
    foreach leaf $leaf_order {
        lappend new_order {*}[dict get $leaves $leaf]
    }
    set last [expr {[llength $new_order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match *_sync.first_q* [[lindex $new_order $index] getName]]} break
    }
    if {$index != $last} {
        set end [lindex $new_order $last]
        lset new_order $last [lindex $new_order $index]
        lset new_order $index $end
    }

    set previous $in_net
    foreach inst $new_order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set input [$out_buffer findITerm A]
    $input disconnect
    $input connect $previous
    incr reordered [llength $new_order]
}

# Unloaded shift path buffers
set removed 0
set queue [lsort -unique $shift_buffers]
while {[llength $queue]} {
    set queue [lassign $queue buffer]
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]]} continue
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
    set driver [driver_of $input]
    if {$driver ne "" && [shift_repeater [$driver getInst]]} {
        lappend queue [$driver getInst]
    }
}
set scan_flops [llength [lmap inst [$block getInsts] { expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
if {$reordered != $scan_flops} {
    error "the top chains hold $reordered of $scan_flops scan flops"
}
puts "scan flops ordered by leaf: $reordered, shift path buffers removed: $removed"

# PORT REGISTER SKEW
# The early port registers of a leaf move to a buffer of their own, because sign-off
# holds each register on a port path within 33.3 ps of the register mean at every
# corner and the builder balances the gated subtrees only within 60 ps. The buffer is
# sized by their count, since a BUFx2 left 139 ps of clock slew, and goes to SLVT if it
# makes them late.
set port_skew_aim 15.0   ;# lead at SS, ps, above which a port register is delayed
set port_skew_lag 10.0   ;# lag at FF, ps, above which it is not
set port_names {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {[regexp {^(ring_|scan_en$|test_mode$|rst_n$)} $name]} continue
    lappend port_names $name
}
set clk_registers {}
foreach inst [tree_registers $clk_root] { dict set clk_registers [$inst getName] 1 }
set port_registers {}
foreach cell [concat [get_fanout -from [get_ports $port_names] -endpoints_only -only_cells] \
                     [get_fanin -to [get_ports $port_names] -startpoints_only -only_cells]] {
    if {[get_full_name $cell] eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $clk_registers [$inst getName]]} { dict set port_registers [$inst getName] $inst }
}
proc port_offsets {inst} {
    set pin [$inst getName]/CLK
    list [expr {[arrival $pin arrival_max_rise] - $::mean_ss}] [expr {[arrival $pin arrival_min_rise] - $::mean_ff}]
}
proc port_skew_spread {registers} {
    set worst {0.0 0.0 0.0 0.0}
    foreach inst [dict values $registers] {
        lassign [port_offsets $inst] ss ff
        set worst [list [expr {min([lindex $worst 0], $ss)}] [expr {max([lindex $worst 1], $ss)}] \
            [expr {min([lindex $worst 2], $ff)}] [expr {max([lindex $worst 3], $ff)}]]
    }
    return $worst
}
set mean_ss [register_mean $clk_root arrival_max_rise]
set mean_ff [register_mean $clk_root arrival_min_rise]
set port_skew_before [port_skew_spread $port_registers]
puts [format "port registers %d: SS %+.1f to %+.1f ps, FF %+.1f to %+.1f ps from the mean" \
    [dict size $port_registers] {*}$port_skew_before]
set groups {}
foreach inst [dict values $port_registers] {
    lassign [port_offsets $inst] ss ff
    if {-$ss > $port_skew_aim && $ff < $port_skew_lag} {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
}
set port_skew_buffers {}
set port_skew_moved 0
dict for {leaf members} $groups {
    set count [llength $members]
    set cell [expr {$count <= 8 ? "BUFx4_ASAP7_75t_R" : $count <= 24 ? "BUFx8_ASAP7_75t_R" : "BUFx12_ASAP7_75t_R"}]
    set x 0
    set y 0
    foreach inst $members {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
    set name port_skew_[expr {[llength $port_skew_buffers] + 1}]
    insert_buffer -load_pins [lmap inst $members { get_pins [$inst getName]/CLK }] \
        -buffer_cell $cell -location $location -buffer_name $name -net_name $name
    set buffer [[driver_of [[[lindex $members 0] findITerm CLK] getNet]] getInst]
    [[$buffer findITerm Y] getNet] setSigType CLOCK
    lappend port_skew_buffers [list $buffer $members]
    incr port_skew_moved $count
}
estimate_parasitics -placement
set swapped 0
foreach entry $port_skew_buffers {
    lassign $entry buffer members
    set late [tcl::mathfunc::max {*}[lmap inst $members { lindex [port_offsets $inst] 0 }]]
    if {$late > $port_skew_aim} {
        regsub {_R$} [[$buffer getMaster] getName] _SL faster
        $buffer swapMaster [[ord::get_db] findMaster $faster]
        incr swapped
    }
}
if {$swapped} { estimate_parasitics -placement }
set mean_ss [register_mean $clk_root arrival_max_rise]
set mean_ff [register_mean $clk_root arrival_min_rise]
set port_skew_after [port_skew_spread $port_registers]
puts [format "port registers after %d buffers (%d SLVT) for %d registers: SS %+.1f to %+.1f ps, FF %+.1f to %+.1f ps" \
    [llength $port_skew_buffers] $swapped $port_skew_moved {*}$port_skew_after]
set port_skew_buffers [llength $port_skew_buffers]

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean arrival at the registers, which the tree has
# just set, so the constraints are read again.
set clock_tree_built 1
read_constraints $root/constraints/estampie_func.sdc

# REPAIR
repair_design {*}$repair_design_options
repair_timing -setup
unset_dont_use $hold_cells
set cells_before [llength [$block getInsts]]
source $flow_dir/estampie/port_hold.tcl
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]

# LEGALIZATION
detailed_placement
check_placement -verbose

# OUTPUTS
write_db $build/4_cts.odb
write_def $build/4_cts.def
set out [open $build/reports/cts_repair.rpt w]
puts $out "hold_buffers $hold_buffers"
puts $out "port_hold_cells $port_hold_cells"
puts $out [format "register_mean_ff_early_ps %.1f" $register_mean]
puts $out "ring_delay_buffers $ring_delays"
puts $out "port_skew_buffers $port_skew_buffers"
puts $out "port_skew_registers_moved $port_skew_moved"
puts $out [format "port_skew_before_ps SS %+.1f %+.1f FF %+.1f %+.1f" {*}$port_skew_before]
puts $out [format "port_skew_after_ps SS %+.1f %+.1f FF %+.1f %+.1f" {*}$port_skew_after]
close $out

# REPORTS
file delete $build/reports/cts_clock.rpt
foreach corner {ss tt ff} {
    exec env CORNER=$corner STAGE=4_cts REPORT=cts_clock \
        [info nameofexecutable] -exit $flow_dir/estampie/clock_report.tcl >@ stdout 2>@ stderr
}
foreach mode {func shift} {
    foreach corner {ss ff} {
        exec env MODE=$mode CORNER=$corner STAGE=4_cts \
            [info nameofexecutable] -exit $flow_dir/common/mode_check.tcl >@ stdout 2>@ stderr
    }
}
