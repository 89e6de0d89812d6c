set stage $::env(STAGE)
source [file dirname [info script]]/setup.tcl

read_db $build/$stage.odb
set_routing_layers -signal M2-[plan top_layer]

# CONSTRAINTS
# The clock port has an ideal edge, as in the tile's timing views, so that the latency
# is read as those views carry it.
set abstract_views 1
read_constraints $root/constraints/${level}_func.sdc
if {$stage in {5_route 6_eco}} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
set clock_tree_built 1
read_constraints $root/constraints/${level}_func.sdc

# GATED SINKS
set block [ord::get_db_block]
proc clock_source {net} {
    while {1} {
        if {[llength [$net getBTerms]]} { return port }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return none }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} { return gate }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return $master }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
}

# LATENCY
# Each flop counts by the midpoint of its early and late arrival, as in the port budgets.
set latencies {}
set early {}
set late {}
set gated {}
set ungated {}
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    lappend early [get_property $pin arrival_min_rise]
    lappend late [get_property $pin arrival_max_rise]
    set mid [expr {([lindex $early end] + [lindex $late end]) / 2.0}]
    lappend latencies $mid
    switch [clock_source [[$inst findITerm CLK] getNet]] {
        gate { lappend gated $mid }
        port { lappend ungated $mid }
        default { error "flop [$inst getName] has a clock from neither the port nor a gate" }
    }
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { incr gates }
}

# REPORT
set low [tcl::mathfunc::min {*}$latencies]
set high [tcl::mathfunc::max {*}$latencies]
set out [open $build/reports/$::env(REPORT).rpt a]
puts $out "corner $corners"
puts $out [format "  sinks              %d (%d behind %d clock gates)" [llength $latencies] [llength $gated] $gates]
puts $out [format "  insertion_mean_ps  %.1f" [mean $latencies]]
puts $out [format "  insertion_min_ps   %.1f" $low]
puts $out [format "  insertion_max_ps   %.1f" $high]
puts $out [format "  skew_ps            %.1f" [expr {$high - $low}]]
puts $out [format "  early_min_ps       %.1f" [tcl::mathfunc::min {*}$early]]
puts $out [format "  late_max_ps        %.1f" [tcl::mathfunc::max {*}$late]]
puts $out [format "  gated_mean_ps      %.1f" [mean $gated]]
puts $out [format "  ungated_mean_ps    %.1f" [mean $ungated]]
close $out
