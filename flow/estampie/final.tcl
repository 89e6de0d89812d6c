set stage_corners ss
source [file dirname [info script]]/../common/setup.tcl

read_db $build/6_eco.odb
# The timing views carry the plain delays, as the tile's do, and not the placement's aim.
stage_hook abstract

if {![info exists ::env(CORNER)]} {
    # NETLIST
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} \
        $build/estampie.v

    # LEF VIEW
    write_abstract_lef $build/estampie.lef

    # PARASITICS
    # Extraction is told to keep its result in spite of the top's router markers, so the
    # parasitics and every figure taken from them carry those opens and shorts. The kit's
    # extraction rules hold a single process corner, so the three files carry the same
    # extraction under the name of each corner.
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
    foreach corner {ss tt ff} {
        write_spef $build/estampie_$corner.spef
    }

    # The timing views come from one session for each corner, because a session with
    # several corners loaded writes the slow clock-to-output into every view.
    foreach corner {ss tt ff} {
        exec env CORNER=$corner [info nameofexecutable] -exit [info script] >@ stdout 2>@ stderr
    }
} else {
    # TIMING VIEW
    # The driving cells of the ports would count into every arc, so the view is written
    # from a copy of the constraints without them.
    set fh [open $root/constraints/estampie_func.sdc]
    set lines [lsearch -all -inline -not -regexp [split [read $fh] \n] {^\s*set_driving_cell\s}]
    close $fh
    set view_sdc $build/estampie_view_func.sdc
    set fh [open $view_sdc w]
    puts $fh [join $lines \n]
    close $fh

    read_constraints $view_sdc
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules -allow_connection_faults
    set clock_tree_built 1
    read_constraints $view_sdc
    write_timing_model -corner $::env(CORNER) -library_name estampie_$::env(CORNER) -cell_name estampie \
        $build/estampie_$::env(CORNER).lib
}
