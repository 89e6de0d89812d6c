set stage $::env(STAGE)
source [file dirname [info script]]/../common/setup.tcl

read_db $build/$stage.odb
set_routing_layers -signal M2-[plan top_layer]

# CONSTRAINTS
read_constraints $root/constraints/estampie_func.sdc
if {$stage in {5_route 6_eco}} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
set clock_tree_built 1
read_constraints $root/constraints/estampie_func.sdc

# TILE INSERTION
set tile_insertion ""
set fh [open $build/../lane/reports/eco_clock.rpt]
set tile_corner ""
foreach line [split [read $fh] \n] {
    regexp {^corner (\S+)} $line -> tile_corner
    if {$tile_corner eq $corners && [regexp {insertion_mean_ps\s+(\S+)} $line -> value]} {
        set tile_insertion $value
    }
}
close $fh
if {$tile_insertion eq ""} { error "no tile insertion at $corners" }

# SINKS BY CLOCK
set block [ord::get_db_block]
proc midpoint {pin} {
    set pin [get_pins $pin]
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Registers behind a clock gate
proc behind_gate {net {depth 1}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master]} {
            lappend found [list [midpoint [$inst getName]/CLK] $depth]
        } elseif {[regexp {^(BUF|INV)} $master]} {
            lappend found {*}[behind_gate [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        }
    }
    return $found
}

set sinks {}
set gates {}
foreach clock {clk ring_clk} {
    set registers {}
    set srams {}
    set tiles {}
    set seen {}
    set queue [list [[$block findBTerm $clock] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            if {[$master getName] eq "lane"} {
                lappend tiles $pin
            } elseif {[$master isBlock]} {
                lappend srams $pin
            } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
                lappend registers [midpoint $pin]
            } elseif {![dict exists $seen [$inst getName]]} {
                dict set seen [$inst getName] 1
                if {[string match ICG* [$master getName]]} {
                    set behind [behind_gate [[$inst findITerm GCLK] getNet]]
                    if {[llength $behind]} {
                        set gap [expr {[mean [lmap entry $behind { lindex $entry 0 }]] - [midpoint [$inst getName]/CLK]}]
                        dict lappend gates $clock [list $gap [tcl::mathfunc::max {*}[lmap entry $behind { lindex $entry 1 }]]]
                    }
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            }
        }
    }
    dict set sinks $clock [list $registers $srams $tiles]
}

# REPORT
set out [open $build/reports/$::env(REPORT).rpt a]
puts $out "corner $corners"
dict for {clock lists} $sinks {
    lassign $lists registers srams tiles
    set low [tcl::mathfunc::min {*}$registers]
    set high [tcl::mathfunc::max {*}$registers]
    set register_mean [mean $registers]
    puts $out "  clock $clock"
    puts $out [format "    registers          %d" [llength $registers]]
    puts $out [format "    insertion_mean_ps  %.1f" $register_mean]
    puts $out [format "    insertion_min_ps   %.1f" $low]
    puts $out [format "    insertion_max_ps   %.1f" $high]
    puts $out [format "    skew_ps            %.1f" [expr {$high - $low}]]
    if {[dict exists $gates $clock]} {
        set gaps [lmap entry [dict get $gates $clock] { lindex $entry 0 }]
        puts $out [format "    clock_gates        %d" [llength $gaps]]
        puts $out [format "    gate_gap_mean_ps   %.1f" [mean $gaps]]
        puts $out [format "    gate_gap_max_ps    %.1f" [tcl::mathfunc::max {*}$gaps]]
        puts $out [format "    gate_levels_max    %d" [tcl::mathfunc::max {*}[lmap entry [dict get $gates $clock] { lindex $entry 1 }]]]
    }
    if {[llength $srams]} {
        set early [lmap pin $srams { expr {$register_mean - [midpoint $pin]} }]
        puts $out [format "    sram_pins          %d" [llength $srams]]
        puts $out [format "    sram_early_min_ps  %.1f" [tcl::mathfunc::min {*}$early]]
        puts $out [format "    sram_early_max_ps  %.1f" [tcl::mathfunc::max {*}$early]]
    }
    foreach pin [lsort $tiles] {
        set arrival [midpoint $pin]
        puts $out [format "    tile %-14s pin_ps %6.1f  with_tile_ps %6.1f  from_mean_ps %6.1f" $pin $arrival \
            [expr {$arrival + $tile_insertion}] [expr {$arrival + $tile_insertion - $register_mean}]]
    }
}
puts $out [format "  tile_insertion_ps  %.1f" $tile_insertion]
close $out
