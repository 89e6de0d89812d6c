set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc $::env(SDC)
set tile_build $build/../lane
set report $build/reports/flat_${mode}_$corner.rpt
if {[info exists ::env(REPORT)]} { set report $::env(REPORT) }

# LIBERTY
set kit_corner [dict get {ss SS ff FF tt TT} $corner]
set lib_dir $platform/lib/NLDM
foreach vt {R L SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${kit_corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${kit_corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram7_128x64.lib

# NETLISTS
# The tiles are read as routed netlists and parasitics in place of their views, to show
# what the views leave out (DR-08, DR-09).
read_verilog $tile_build/lane.v
read_verilog $build/estampie.v
link_design estampie

# PARASITICS
read_spef $build/estampie_$corner.spef
for {set lane 0} {$lane < 8} {incr lane} {
    read_spef -path u_lane_$lane $tile_build/lane_$corner.spef
}

# PORT REFERENCES
# The port budgets count from the top's register nearest the mean arrival of the top's
# own registers, as in the top's sign-off, where the tiles are blocks. The clocks are
# read first without the tree, and the reference pins found before the budgets are set.
set clock_tree_built 0
read_sdc $sdc
set_propagated_clock [all_clocks]
set flat_reference {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set pin_name [get_full_name $pin]
        if {[string match u_lane_* $pin_name]} continue
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {$early eq "" || $late eq ""} continue
        dict set arrivals $pin_name [expr {($early + $late) / 2.0}]
    }
    if {![dict size $arrivals]} continue
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / double([dict size $arrivals])}]
    set best ""
    set best_gap 1e9
    foreach pin_name [lsort [dict keys $arrivals]] {
        set gap [expr {abs([dict get $arrivals $pin_name] - $mean)}]
        if {$gap < $best_gap} { set best $pin_name; set best_gap $gap }
    }
    dict set flat_reference $name $best
    puts [format "port reference %s: %s, %.1f ps from the mean of %d top registers" $name $best $best_gap [dict size $arrivals]]
}

# CONSTRAINTS
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# REPORTS
# The timer answers in seconds, and the report is in ps.
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set fh [open $report w]
puts $fh "mode $mode corner $corner"
puts $fh [format "setup_wns_ps %.1f" [expr {$setup_wns}]]
puts $fh [format "setup_tns_ps %.1f" [expr {$setup_tns}]]
puts $fh [format "hold_wns_ps  %.1f" [expr {$hold_wns}]]
puts $fh [format "hold_tns_ps  %.1f" [expr {$hold_tns}]]
close $fh
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $report
puts [exec head -5 $report]

# VERDICT
set faults {}
if {$corner eq "ss" && $setup_wns < 0} { lappend faults [format "setup %.1f ps" $setup_wns] }
if {$hold_wns < 0} { lappend faults [format "hold %.1f ps" $hold_wns] }
if {[llength $faults]} {
    error "flat timing fails in $mode at $corner: [join $faults {, }]"
}
puts "flat timing passes in $mode at $corner"
