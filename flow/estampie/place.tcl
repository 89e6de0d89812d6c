set stage_corners ss
source [file dirname [info script]]/../common/setup.tcl

# DATABASE
read_db $build/2_floorplan.odb
read_constraints $root/constraints/estampie_func.sdc
set_routing_layers -signal M2-[plan top_layer]
stage_hook top_place

# SRAM NETS
# Nets that join a tile pin straight to an SRAM pin are kept as they are during
# placement. They run in the pin channel, where no cell may stand, and repair placed
# their buffers outside it, up to 40 um off, and lengthened them.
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

proc centre {object} {
    set box [$object getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# PORT BUFFERS
# scan_clk gets its buffer by hand, because buffer_ports passes by inputs under case
# analysis and scan_clk reaches only the clock muxes. Every input buffer is then kept
# from the repairs, since the repair took the buffer of res_ready off again in placement.
buffer_ports
insert_buffer -net scan_clk -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_clk_input \
    -net_name scan_clk_buffered
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} continue
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}

# GLOBAL PLACEMENT
set density 0.6
global_placement -timing_driven -density $density

# SCAN CHAINS
# The tile chains use scan_in[31:0] and are already wired through the tiles. The top
# adds eight chains for its clk registers and one for the ring.
set chain_ports [dict create clk {32 33 34 35 36 37 38 39} ring_clk {40}]
set chain_limit 1600

# CLOCK DOMAINS
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc port_behind {net} {
    while {![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

proc clock_domain {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            foreach iterm [$cell getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set port [port_behind [$iterm getNet]]
                if {$port in {clk ring_clk}} { return $port }
            }
            break
        }
    }
    error "flop [$inst getName] has a clock from neither clk nor ring_clk"
}

set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        dict lappend flops [clock_domain $inst] $inst
    }
}

# ORDER BY LOCATION
# A chain runs from the north end of its strip, where scan_in enters, to the south end,
# where scan_out leaves.
set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
dict for {domain ports} $chain_ports {
    set by_x [lsort -integer -index 1 [lmap inst [dict get $flops $domain] { list $inst {*}[centre $inst] }]]
    set per_chain [expr {double([llength $by_x]) / [llength $ports]}]
    if {$per_chain > $chain_limit} {
        error "$domain needs [format %.0f $per_chain] flops a chain, more than $chain_limit"
    }

    # Ports from west to east
    set port_order [lsort -integer -index 1 [lmap port $ports {
        list $port [lindex [centre [$block findBTerm "scan_in\[$port\]"]] 0]
    }]]

    for {set chain 0} {$chain < [llength $ports]} {incr chain} {
        set strip [lrange $by_x [expr {round($chain * $per_chain)}] [expr {round(($chain + 1) * $per_chain) - 1}]]
        set rows [dict create]
        foreach entry $strip {
            dict lappend rows [expr {[lindex $entry 2] / $band}] $entry
        }
        set order {}
        set east 1
        foreach key [lsort -integer -decreasing [dict keys $rows]] {
            set walk [lsort -integer -index 1 [dict get $rows $key]]
            if {!$east} { set walk [lreverse $walk] }
            lappend order {*}[lmap entry $walk { lindex $entry 0 }]
            set east [expr {!$east}]
        }

        # A synchronizer's first stage may not end a chain, so the last flop that is
        # not one trades places with the end.
        set last [expr {[llength $order] - 1}]
        for {set index $last} {$index >= 0} {incr index -1} {
            if {![string match *_sync.first_q* [[lindex $order $index] getName]]} break
        }
        if {$index < 0} { error "chain of $domain holds only synchronizer first stages" }
        if {$index != $last} {
            set end [lindex $order $last]
            lset order $last [lindex $order $index]
            lset order $index $end
        }
        lappend chains [list $domain [lindex $port_order $chain 0] $order]
    }
}

# STITCH
# Each SI takes the previous QN, so the chain inverts at every flop. The buffer of
# scan_out, fed by a tie cell until now, moves to the last flop's output.
set ties {}
set report [open $build/reports/place_scan.rpt w]
puts $report [format "%-9s %-13s %-13s %6s %10s  %s" domain scan_in scan_out flops wire_um last_flop]
foreach chain $chains {
    lassign $chain domain port order
    set in_bterm [$block findBTerm "scan_in\[$port\]"]
    set previous [$in_bterm getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$port\]"]
        $in_bterm connect $previous
    }
    set previous_xy [centre $in_bterm]
    set wire 0
    foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set xy [centre $inst]
        incr wire [expr {abs([lindex $xy 0] - [lindex $previous_xy 0]) + abs([lindex $xy 1] - [lindex $previous_xy 1])}]
        set previous [[$inst findITerm QN] getNet]
        set previous_xy $xy
    }

    set driver [driver_of [$block findNet "scan_out\[$port\]"]]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        error "scan_out\[$port\] is not driven by a buffer"
    }
    set input [[$driver getInst] findITerm A]
    lappend ties [$input getNet]
    $input disconnect
    $input connect $previous
    puts $report [format "%-9s %-13s %-13s %6d %10.0f  %s" $domain "scan_in\[$port\]" "scan_out\[$port\]" \
        [llength $order] [ord::dbu_to_microns $wire] [[lindex $order end] getName]]
}
close $report

# UNUSED TIE CELLS
foreach net [lsort -unique $ties] {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} continue
    foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $net
}
puts "scan stitch: [llength [dict get $flops clk]] clk and [llength [dict get $flops ring_clk]] ring_clk flops in [llength $chains] chains"

# TEST_MODE TREE
# test_mode and its inverse get a tree of their own, with a buffer at the port and a
# branch buffer and inverter beside each clock or reset mux far from the port. Both are
# case constants in both modes, so neither the repair nor the layout tool's extraction
# sees their slew, which sign-off reads with the constant lifted (0.511 ns at SS behind
# an INVx1 over 255 um).
set test_mode_port [$block findBTerm test_mode]
set test_mode_input [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] test_mode_input]
set test_mode_net [$test_mode_port getNet]
set test_mode_buffered [odb::dbNet_create $block test_mode_buffered]
set port_xy [centre $test_mode_port]
set test_mode_loads [lmap iterm [$test_mode_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
foreach iterm $test_mode_loads {
    $iterm disconnect
    $iterm connect $test_mode_buffered
}
[$test_mode_input findITerm A] connect $test_mode_net
[$test_mode_input findITerm Y] connect $test_mode_buffered
$test_mode_input setLocation {*}$port_xy
$test_mode_input setPlacementStatus PLACED
$test_mode_input setDoNotTouch 1

set inverse_net ""
foreach iterm $test_mode_loads {
    if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
        set inverse_net [[[$iterm getInst] findITerm Y] getNet]
    }
}
set branches 0
foreach iterm $test_mode_loads {
    set inst [$iterm getInst]
    if {[string match INV* [[$inst getMaster] getName]]} continue
    set xy [centre $inst]
    if {abs([lindex $xy 0] - [lindex $port_xy 0]) + abs([lindex $xy 1] - [lindex $port_xy 1]) < 40000} continue
    set name test_mode_branch_$branches
    set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_R] $name]
    set branch_net [odb::dbNet_create $block ${name}_net]
    [$branch findITerm A] connect $test_mode_buffered
    [$branch findITerm Y] connect $branch_net
    $iterm disconnect
    $iterm connect $branch_net
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] ${name}_inverse]
    set inverse_branch [odb::dbNet_create $block ${name}_inverse_net]
    [$inverter findITerm A] connect $branch_net
    [$inverter findITerm Y] connect $inverse_branch
    foreach pin [$inst getITerms] {
        if {[$pin getNet] eq $inverse_net} {
            $pin disconnect
            $pin connect $inverse_branch
        }
    }
    foreach cell [list $branch $inverter] {
        $cell setLocation {*}$xy
        $cell setPlacementStatus PLACED
        $cell setDoNotTouch 1
    }
    incr branches
}
puts "test_mode tree: a port buffer and $branches branches"
# The new cells reach the supply nets only through this.
global_connect

# INCREMENTAL PLACEMENT
global_placement -incremental -timing_driven -density $density

# REPAIR
estimate_parasitics -placement
repair_design {*}$repair_design_options
repair_timing -setup

# LEGALIZATION
# Legalization moves the repaired cells, so setup is repaired once more on the legal
# placement and legalized again.
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# The SRAM nets are released before the database is saved, so that the hold repair
# after the clock tree may still pad them.
foreach net $sram_nets {
    $net setDoNotTouch 0
}

# UTILIZATION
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
foreach mode {func shift} {
    exec env MODE=$mode CORNER=ss [info nameofexecutable] -exit $flow_dir/common/mode_check.tcl >@ stdout 2>@ stderr
}
