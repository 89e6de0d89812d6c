set stage_corners ss
source [file dirname [info script]]/../common/setup.tcl

# SESSIONS
file delete $build/reports/final_clock.rpt
foreach corner {ss tt ff} {
    exec env CORNER=$corner STAGE=6_eco REPORT=final_clock \
        [info nameofexecutable] -exit $flow_dir/estampie/clock_report.tcl >@ stdout 2>@ stderr
}
foreach mode {func shift} {
    foreach corner {ss ff} {
        exec env MODE=$mode CORNER=$corner STAGE=6_eco \
            [info nameofexecutable] -exit $flow_dir/common/mode_check.tcl >@ stdout 2>@ stderr
    }
}

# SUMMARY
set out [open $build/reports/final_timing.rpt w]
puts $out [format "%-6s %-6s %10s %12s %10s %12s" mode corner wns_ps tns_ps hold_ps hold_tns_ps]
foreach mode {func shift} {
    foreach corner {ss ff} {
        set fh [open $build/reports/eco_${mode}_${corner}_timing.rpt]
        set figures [dict create {*}[read $fh]]
        close $fh
        puts $out [format "%-6s %-6s %10.1f %12.1f %10.1f %12.1f" $mode $corner [dict get $figures wns] \
            [dict get $figures tns] [dict get $figures hold_wns] [dict get $figures hold_tns]]
    }
}
close $out
