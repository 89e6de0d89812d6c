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
set hang_buffer BUFx12_ASAP7_75t_R
# The repair already keeps the share of hold that switching neighbours take, so the
# margin covers only the gap to sign-off's extraction. At 5 ps, 2,127 endpoints of the
# top took a buffer for the margin alone, most of them short shift paths.
set hold_margin 2

# CLOCK ROOTS
# Each root is the clock mux behind its port. In func the muxes pass clk and ring_clk.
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
# The tree builder would put the SRAMs and tiles on one macro tree, and it balances the
# tiles' insertion by delaying the whole register tree. Their clock pins are taken off
# before the tree and hung on the register tree after it, each at its own arrival.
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
# The routed tile's own report gives its mean insertion at SS.
set tile_insertion ""
set fh [open $build/../lane/reports/eco_clock.rpt]
set tile_corner ""
foreach line [split [read $fh] \n] {
    regexp {^corner (\S+)} $line -> tile_corner
    if {$tile_corner eq "ss" && [regexp {insertion_mean_ps\s+(\S+)} $line -> value]} {
        set tile_insertion $value
    }
}
close $fh
if {$tile_insertion eq ""} { error "no tile insertion at SS" }

# CLOCK TREE
# BUFx24 beside BUFx12 took 75 ps off the insertion of the registers at SS.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_R -buf_list {BUFx24_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$cts_options
report_cts -out_file $build/reports/cts_tree.rpt
estimate_parasitics -placement

# RING TREE DELAY
# In shift both roots carry scan_clk, and the crossings between the ring and clk
# registers are timed for hold. The ring tree is short, so its root is delayed by
# buffers until the ring registers see the mean arrival of the clk registers. ring_clk
# has a period of 5 ns and its port budgets follow the tree, so func loses nothing.
proc arrival {pin {property arrival_max_rise}} {
    get_property [get_pins $pin] $property
}
proc register_mean {root {property arrival_max_rise}} {
    set arrivals {}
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
                lappend arrivals [arrival [$inst getName]/CLK $property]
            }
        }
    }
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

# REGISTER TREE
# The nets of the clk tree ahead of the clock gates, with the arrival at their driver
# early at FF, where the SRAM hold is closest, and late at SS, where the tiles are
# balanced.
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

# HANG THE BLOCKS
# Each SRAM and each tile is fed by a buffer of its own that stands next to the driver
# of a tree net and drives the wire to the block's clock pins. Fed at the block, the
# long wires loaded the upper levels of the tree and delayed every register by about
# 170 ps. The SRAMs aim at 70 ps before the register mean at FF, where they must stay
# at least 60 ps early, and at 100 ps before it at SS. A feed high in the tree drives a
# long wire, which hardly slows from FF to SS, and so reached the SRAMs 300 ps early at
# SS and broke the tile's write paths into them. Scoring both corners picks deeper feeds,
# which slow as the registers do. The tiles aim at the register mean less their own
# insertion at SS. The
# feeds are tried in rounds: each buffer moves to the next of the nearest tree nets
# that arrive 10 to 160 ps before its aim, all arrivals are measured, and every buffer
# keeps the best feed found.
proc feed_candidates {aim corner x y} {
    set found {}
    dict for {name figures} $::tree_nets {
        lassign $figures time_ff time_ss net_x net_y
        set time [expr {$corner eq "ff" ? $time_ff : $time_ss}]
        if {$time > $aim - 10.0 || $time < $aim - 160.0} continue
        lappend found [list $name [expr {abs($net_x - $x) + abs($net_y - $y)}]]
    }
    if {![llength $found]} { error "no tree net up to 160 ps before [format %.0f $aim] ps at $corner" }
    lrange [lmap candidate [lsort -real -index 1 $found] { lindex $candidate 0 }] 0 23
}
proc feed {buffer name} {
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[ord::get_db_block] findNet $name]
    lassign [lrange [dict get $::tree_nets $name] 2 3] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

set hangs {}
proc hang {inst pins aim corner name {aim_ss ""}} {
    set block [ord::get_db_block]
    lassign [centre [lindex $pins 0]] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::hang_buffer] ${name}_clock_buffer]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    set candidates [feed_candidates $aim $corner $x $y]
    [$buffer findITerm Y] connect $net
    foreach iterm $pins { $iterm connect $net }
    feed $buffer [lindex $candidates 0]
    lappend ::hangs [dict create buffer $buffer pins $pins aim $aim aim_ss $aim_ss corner $corner \
        candidates $candidates tried 0 best_score "" best_feed "" best_arrival ""]
}
set hung 0
dict for {inst pins} $sram_pins {
    hang $inst $pins [expr {$register_mean - $sram_early_ff}] ff sram_$hung \
        [expr {$register_mean_ss - $sram_early_ss}]
    incr hung
}
dict for {inst pins} $tile_pins {
    hang $inst $pins [expr {$register_mean_ss - $tile_insertion}] ss [$inst getName]
}
for {set round 0} {$round < 24} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    set open 0
    set index 0
    foreach entry $hangs {
        dict with entry {
            set property [expr {$corner eq "ff" ? $early : $late}]
            set arrival [tcl::mathfunc::max {*}[lmap pin $pins {
                arrival [[$pin getInst] getName]/[[$pin getMTerm] getName] $property }]]
            set score [expr {abs($arrival - $aim)}]
            if {$corner eq "ff"} {
                set arrival_ss [tcl::mathfunc::max {*}[lmap pin $pins {
                    arrival [[$pin getInst] getName]/[[$pin getMTerm] getName] $late }]]
                set score [expr {$score + abs($arrival_ss - $aim_ss)}]
                if {$arrival > $register_mean - $sram_early_ff + 10.0} {
                    set score [expr {$score + 1000.0}]
                }
            }
            if {$best_score eq "" || $score < $best_score} {
                set best_score $score
                set best_feed [[[$buffer findITerm A] getNet] getName]
                set best_arrival $arrival
            }
            incr tried
            if {$best_score > 5.0 && $tried < [llength $candidates]} {
                feed $buffer [lindex $candidates $tried]
                incr open
            } else {
                feed $buffer $best_feed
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
foreach entry $hangs {
    dict with entry {
        puts $out [format "%-40s %s aim %6.1f arrival %6.1f feeds tried %2d" [[[lindex $pins 0] getInst] getName] \
            $corner $aim $best_arrival $tried]
    }
}
close $out

# SCAN ORDER BY LEAF
# Each top chain keeps its flops and its ends, and is ordered again so that flops on
# one leaf net of the tree follow each other. A shift path then shares its clock up to
# the leaf, and the derates leave its hold alone. The leaves follow each other in the
# order in which the placement walk met them. Buffers that placement put into the
# shift paths are passed, and those left without a load go.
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
            if {[string match BUF* [[$inst getMaster] getName]]} { lappend queue [[$inst findITerm Y] getNet] }
        }
    }
    error "shift path from [$net getName] ends nowhere"
}

set reordered 0
set shift_buffers {}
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
            if {[string match BUF* [[[$driver getInst] getMaster] getName]]} { lappend shift_buffers [$driver getInst] }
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
        if {![string match BUF* [[$driver getMaster] getName]]} break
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
    set new_order {}
    foreach {leaf position} [lsort -stride 2 -integer -index 1 $first] {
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
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend queue [$driver getInst]
    }
}
set scan_flops [llength [lmap inst [$block getInsts] { expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }]]
if {$reordered != $scan_flops} {
    error "the top chains hold $reordered of $scan_flops scan flops"
}
puts "scan flops ordered by leaf: $reordered, shift path buffers removed: $removed"

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean arrival at the registers, which the tree has
# just set, so the constraints are read again.
set clock_tree_built 1
read_constraints $root/constraints/estampie_func.sdc

# REPAIR
# Hold is repaired at SS and FF together, with the delay cells freed.
repair_design {*}$repair_design_options
repair_timing -setup
unset_dont_use $hold_cells
set cells_before [llength [$block getInsts]]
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
puts $out [format "register_mean_ff_early_ps %.1f" $register_mean]
puts $out "ring_delay_buffers $ring_delays"
close $out

# REPORTS
# Each corner has a session of its own for the clock report, and each mode for timing.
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
