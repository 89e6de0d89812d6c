source [file dirname [info script]]/../common/setup.tcl

read_db $build/6_eco.odb
stage_hook abstract

if {![info exists ::env(CORNER)]} {
    # LEF VIEW
    # The views come from one session for each corner, because a session with several
    # corners loaded writes the slow clock-to-output into every view.
    write_abstract_lef $build/lane.lef

    # The obstruction on M7 covers the supply pins and the gaps between them. The top
    # routes over the tile on M7, so only the pins themselves may block it.
    set fh [open $build/lane.lef]
    set lines [split [read $fh] \n]
    close $fh
    set kept {}
    set in_obs 0
    set skip 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
        if {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} { set skip [expr {$layer eq "M7"}] }
        if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0; set skip 0 }
        if {!$skip} { lappend kept $line }
    }
    set fh [open $build/lane.lef w]
    puts -nonewline $fh [join $kept \n]
    close $fh
    foreach corner {ss tt ff} {
        exec env CORNER=$corner [info nameofexecutable] -exit [info script] >@ stdout 2>@ stderr
    }
} else {
    # TIMING VIEW
    set abstract_views 1
    read_constraints $root/constraints/lane_func.sdc
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    set clock_tree_built 1
    read_constraints $root/constraints/lane_func.sdc
    write_timing_model -corner $::env(CORNER) -library_name lane_$::env(CORNER) -cell_name lane \
        $build/lane_$::env(CORNER).lib
}
