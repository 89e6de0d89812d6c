set stage_corners {ss ff}
source [file dirname [info script]]/../common/setup.tcl
source $flow_dir/common/route_steps.tcl

# PASSES
# The ECO runs twice, the second pass on the routed result of the first. Routing the
# first pass's changes moves slack by a few ps (a port path with two hold cells of its
# repair missed setup by 4 ps after it), and the second pass trims and repairs again.
set pass 2
if {[info exists ::env(ECO_PASS)]} { set pass $::env(ECO_PASS) }
set eco_input [dict get {1 5_route 2 6_eco_first} $pass]
set eco_output [dict get {1 6_eco_first 2 6_eco} $pass]
set tag [dict get {1 eco_first 2 eco} $pass]
if {$pass == 2 && ![info exists ::env(MODE)]} {
    exec env ECO_PASS=1 [info nameofexecutable] -exit [info script] >@ stdout 2>@ stderr
}

# DATABASE
read_db $build/$eco_input.odb
set_routing_layers -signal M2-[plan top_layer]
set route_options {}
# Shift session for the slews
set mode func
if {[info exists ::env(MODE)]} { set mode $::env(MODE) }
read_constraints $root/constraints/estampie_$mode.sdc
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set clock_tree_built 1
read_constraints $root/constraints/estampie_$mode.sdc
stage_hook top_route
unset_dont_use $hold_cells
set hold_margin 2

# CELLS BEFORE
set block [ord::get_db_block]
set before [cell_state $block]
set setup_slack [sta::worst_slack_cmd max]
set hold_slack [sta::worst_slack_cmd min]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]

# SLEW NETS
# Every net with a pin within 10% of the slew limit in either mode loses its wires and is
# routed again with the ECO's nets. The full route leads a few long nets round crowded
# places, such as write nets from a tile's pins over the tile on M7 (91 um for 28 um
# between the pins, about 33 um once routed again). scan_en is a constant in func, so
# the slews of its tree are read in shift.
set slew_margin 0.10
set slew_limit [sta::max_slew_check_limit]
set slew_names {}
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin slew_max] > (1 - $slew_margin) * $slew_limit} {
        lappend slew_names [get_full_name [get_nets -of_objects $pin]]
    }
}
if {$mode ne "func"} {
    set fh [open $build/reports/${tag}_slew_nets_$mode.txt w]
    puts $fh [join [lsort -unique $slew_names] \n]
    close $fh
    # Shift hold of delay cells
    set trim_procedures_only 1
    source $flow_dir/estampie/hold_trim.tcl
    set fh [open $build/reports/${tag}_hold_cells_$mode.txt w]
    foreach inst [$block getInsts] {
        if {[trim_candidate $inst]} {
            set found [hold_through [$inst getName]]
            puts $fh [format "%s %.2f %.2f" [$inst getName] [lindex [dict get $found ss] 0] \
                [lindex [dict get $found ff] 0]]
        }
    }
    close $fh
    exit
}
exec env MODE=shift [info nameofexecutable] -exit [info script] >@ stdout 2>@ stderr
set fh [open $build/reports/${tag}_slew_nets_shift.txt]
lappend slew_names {*}[split [string trim [read $fh]] \n]
close $fh
set slew_nets [dict create]
foreach name [lsort -unique $slew_names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "slew net $name is not in the database" }
    dict set slew_nets $name $net
}

# SHIFT HOLD
set shift_hold [dict create]
set fh [open $build/reports/${tag}_hold_cells_shift.txt]
foreach line [split [string trim [read $fh]] \n] {
    if {[llength $line] != 3 || ![string is double [lindex $line 1]] || ![string is double [lindex $line 2]]} {
        error "${tag}_hold_cells_shift.txt: unparsed line '$line'"
    }
    lassign $line name ss ff
    dict set shift_hold $name [dict create ss $ss ff $ff]
}
close $fh

# SRAM CLOCK TRIMS
# An SRAM too far ahead of the register mean at SS gets a trim buffer at its clock pins
# while it stays 62 ps early at FF. Routing moves each SRAM feed by 10 to 25 ps, so an
# SRAM can come more than 140 ps ahead, beyond the tile's read data hold budget. The
# trims start at 135 ps to leave room for the reroute of this stage.
remove_fillers
global_route -start_incremental
set sram_trim_cell BUFx4_ASAP7_75t_R
set sram_early_ss_limit 135.0
set sram_early_ff_floor 62.0
set sram_trim_ff_ps 10.0    ;# rough delay of a trim at FF
set sram_trims 0
proc clock_register_mean {property} {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        set value [get_property $pin $property]
        if {$value ne ""} { lappend arrivals $value }
    }
    expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}
for {set round 1} {$round <= 3} {incr round} {
    set mean_ss [clock_register_mean arrival_max_rise]
    set mean_ff [clock_register_mean arrival_min_rise]
    set trimmed_in_round 0
    set sram_leads {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || [$master getName] eq "lane"} continue
        set groups {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![$iterm isInputSignal]} continue
            dict lappend groups [$net getName] [$inst getName]/[[$iterm getMTerm] getName]
        }
        dict for {net_name pins} $groups {
            set lead_ss [expr {$mean_ss - [tcl::mathfunc::max {*}[lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]]}]
            set lead_ff [expr {$mean_ff - [tcl::mathfunc::max {*}[lmap pin $pins { get_property [get_pins $pin] arrival_min_rise }]]}]
            lappend sram_leads [format "%s %.1f %.1f" $pins $lead_ss $lead_ff]
            if {$lead_ss <= $sram_early_ss_limit || $lead_ff - $sram_trim_ff_ps < $sram_early_ff_floor} continue
            incr sram_trims
            set box [[$inst findITerm [file tail [lindex $pins 0]]] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            insert_buffer -load_pins [get_pins $pins] -buffer_cell $sram_trim_cell \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
                -buffer_name sram_${tag}_trim_$sram_trims -net_name sram_${tag}_trim_net_$sram_trims
            set driver [[[$inst findITerm [file tail [lindex $pins 0]]] getNet] getName]
            [$block findNet $driver] setSigType CLOCK
            incr trimmed_in_round
        }
    }
    puts "sram clock trims round $round: $trimmed_in_round"
    if {!$trimmed_in_round} break
}
set fh [open $build/reports/${tag}_sram_leads.txt w]
puts $fh [join $sram_leads \n]
close $fh

# PORT REGISTER TRIMS
# Sign-off holds each register on a port path within 33.3 ps of the register mean at
# every corner. The tree stage balances the port registers on placement estimates, and
# routed wires can take a long gated subtree 35 ps earlier than that estimate (the slot
# registers behind one resolve slot gate, whose subtree spans 190 um). A leaf whose port
# registers come more than 30 ps early at SS, and none of them more than 10 ps late at
# FF, gets a trim buffer among them, sized by their count as in the tree stage. A trim
# takes their clock about 10 to 15 ps later at FF, which an input port path into them
# pays in hold, so a leaf whose registers have less than 15 ps of hold at their data
# pins is left to the report. The second pass measures the routed result and trims a
# leaf again where needed.
set port_trim_aim 30.0   ;# lead at SS, ps, above which a leaf of port registers is trimmed
set port_trim_lag 10.0   ;# lag at FF, ps, above which it is not
set port_trim_hold 15.0  ;# least hold slack at the data pins, ps, for a trim
set port_names {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_full_name $port]
    if {[regexp {^(ring_|scan_en$|test_mode$|rst_n$)} $name]} continue
    lappend port_names $name
}
set clk_register_names {}
foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    dict set clk_register_names [get_full_name [get_cells -of_objects $pin]] 1
}
set port_registers {}
foreach cell [concat [get_fanout -from [get_ports $port_names] -endpoints_only -only_cells] \
                     [get_fanin -to [get_ports $port_names] -startpoints_only -only_cells]] {
    if {![dict exists $clk_register_names [get_full_name $cell]]} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { dict set port_registers [$inst getName] $inst }
}
if {![dict size $port_registers]} { error "no port register of clk found" }
set mean_ss [clock_register_mean arrival_max_rise]
set mean_ff [clock_register_mean arrival_min_rise]
proc port_offsets {insts} {
    set ss {}
    set ff {}
    foreach inst $insts {
        set pin [get_pins [$inst getName]/CLK]
        lappend ss [expr {[get_property $pin arrival_max_rise] - $::mean_ss}]
        lappend ff [expr {[get_property $pin arrival_min_rise] - $::mean_ff}]
    }
    list [tcl::mathfunc::min {*}$ss] [tcl::mathfunc::max {*}$ss] [tcl::mathfunc::min {*}$ff] [tcl::mathfunc::max {*}$ff]
}
set leaves {}
foreach inst [dict values $port_registers] {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
}
set port_trims 0
set port_trim_lines {}
dict for {leaf members} $leaves {
    lassign [port_offsets $members] ss_min ss_max ff_min ff_max
    if {-$ss_min <= $port_trim_aim || $ff_max >= $port_trim_lag} continue
    set data_pins [get_pins -of_objects [get_cells [lmap inst $members { $inst getName }]] -filter "direction == input"]
    set hold [tcl::mathfunc::min {*}[lmap pin $data_pins {
        if {[get_property $pin is_clock]} continue
        get_property $pin slack_min
    }]]
    if {$hold < $port_trim_hold} {
        lappend port_trim_lines [format "%s %d not trimmed, hold %.1f ps: SS %+.1f to %+.1f FF %+.1f to %+.1f" \
            $leaf [llength $members] $hold $ss_min $ss_max $ff_min $ff_max]
        continue
    }
    set count [llength $members]
    set cell [expr {$count <= 8 ? "BUFx4_ASAP7_75t_R" : $count <= 24 ? "BUFx8_ASAP7_75t_R" : "BUFx12_ASAP7_75t_R"}]
    set x 0
    set y 0
    foreach inst $members {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    incr port_trims
    insert_buffer -load_pins [lmap inst $members { get_pins [$inst getName]/CLK }] -buffer_cell $cell \
        -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]] \
        -buffer_name port_${tag}_trim_$port_trims -net_name port_${tag}_trim_net_$port_trims
    [[[lindex $members 0] findITerm CLK] getNet] setSigType CLOCK
    lappend port_trim_lines [format "%s %d %s, hold %.1f ps: SS %+.1f to %+.1f FF %+.1f to %+.1f" $leaf $count \
        $cell $hold $ss_min $ss_max $ff_min $ff_max]
}
set port_skew_after [port_offsets [dict values $port_registers]]
set fh [open $build/reports/${tag}_port_trims.txt w]
puts $fh [join $port_trim_lines \n]
puts $fh [format "port registers %d after %d trims, unrouted trim nets: SS %+.1f to %+.1f, FF %+.1f to %+.1f ps" \
    [dict size $port_registers] $port_trims {*}$port_skew_after]
close $fh
puts "port register trims: $port_trims"

# HOLD TRIM
set trim_margin 10.0
set trim_aim 30.0
source $flow_dir/estampie/hold_trim.tcl
set trimmed_setup_slack [sta::worst_slack_cmd max]
set trimmed_hold_slack [sta::worst_slack_cmd min]

# DELAY CELLS BESIDE THEIR LOAD
# A delay cell far from its one load drives the whole wire with its weak output and can
# miss the slew limit (an HB1xp67 gave 324 ps on a 76 um net). Such a cell is placed on
# its load, where the legalizer finds it a site, so that the cell ahead of it drives the
# wire.
set slew_moves 0
foreach name [dict keys $slew_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend loads $iterm }
    }
    if {$driver eq "" || [llength $loads] != 1 || ![trim_candidate $driver]} continue
    if {[get_property [get_pins [$driver getName]/Y] slew_max] <= $slew_limit} continue
    $driver setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    incr slew_moves
}

# REPAIR
# Only what misses is repaired, and the design repair is not run, because for two limit
# misses it buffered 4,916 nets of the routed top and left 2,700 more router markers.
# Setup misses beyond the limit take only new sizes and thresholds of a few cells in
# place, since a full repair on the routed top would move most of its cells, and what
# that cannot close is left to the report.
set setup_limit -20.0
if {$trimmed_setup_slack < 0 && [sta::time_sta_ui $trimmed_setup_slack] <= $setup_limit} {
    repair_timing -setup -few_cells -skip_cell_moves -skip_placing_again -sequence {size vt_swap}
    set trimmed_setup_slack [sta::worst_slack_cmd max]
}
if {$trimmed_setup_slack < 0 && [sta::time_sta_ui $trimmed_setup_slack] > $setup_limit} { repair_timing -setup }
if {$trimmed_hold_slack < 0} { repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 60 }
detailed_placement

# CHANGED NETS
lassign [unroute_changed $block $before [cell_state $block]] changed removed rerouted
# A slew net that was the output of a removed delay cell is gone, and its loads are on
# a trim net.
foreach name [list {*}[dict keys $slew_nets] {*}[dict keys $trim_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# ROUTE
route_in_detail $build/reports/${tag}_drc.rpt
set markers [fill_and_check $build/reports/${tag}_check_drc.rpt]

# OUTPUTS
write_db $build/$eco_output.odb
if {$pass == 2} {
    write_def $build/$eco_output.def
    # The netlist of the last stage, which equivalence proves against the RTL.
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} \
        $build/$eco_output.v
}

# SUMMARY
set out [open $build/reports/${tag}_summary.rpt w]
puts $out [format "slack_before      setup %.1f ps, hold %.1f ps, limit violations %d" \
    [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack] $limit_misses]
puts $out [format "hold_trim         %d cells on %d paths, %.1f ps at SS; setup %.1f ps, hold %.1f ps after" \
    $trim_removed $trim_paths $trim_delay_ps [sta::time_sta_ui $trimmed_setup_slack] \
    [sta::time_sta_ui $trimmed_hold_slack]]
puts $out "hold_cells_smaller $trim_resized"
puts $out "sram_clock_trims  $sram_trims"
puts $out "port_clock_trims  $port_trims"
puts $out "cells_changed     [llength $changed]"
puts $out "cells_removed     $removed"
puts $out "nets_rerouted     $rerouted"
puts $out "slew_nets         [dict size $slew_nets]"
puts $out "slew_moves        $slew_moves"
puts $out "router_markers    $markers"
close $out
