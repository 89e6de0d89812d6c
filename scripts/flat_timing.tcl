# FLAT TIMING
# The top with its eight tiles as routed netlists and parasitics, one corner and one
# mode a session. The top's own sign-off times the tiles by their views; this shows
# what the views leave out (DR-08, DR-09).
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
read_verilog $tile_build/lane.v
read_verilog $build/estampie.v
link_design estampie

# CONSTRAINTS
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# PARASITICS
read_spef $build/estampie_$corner.spef
for {set lane 0} {$lane < 8} {incr lane} {
    read_spef -path u_lane_$lane $tile_build/lane_$corner.spef
}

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
# Setup is judged at SS and hold at both corners.
set faults {}
if {$corner eq "ss" && $setup_wns < 0} { lappend faults [format "setup %.1f ps" $setup_wns] }
if {$hold_wns < 0} { lappend faults [format "hold %.1f ps" $hold_wns] }
if {[llength $faults]} {
    error "flat timing fails in $mode at $corner: [join $faults {, }]"
}
puts "flat timing passes in $mode at $corner"
