set stage_corners {ss ff}
source [file dirname [info script]]/../common/setup.tcl

# DATABASE
read_db $build/3_place.odb
read_constraints $root/constraints/lane_func.sdc
set_routing_layers -signal M2-[plan top_layer]
set cts_options {}
stage_hook cts

# CLOCK TREE
# The tree is built of RVT BUFx12 with a BUFx24 root. The ICGx1 gates are leaves of
# the tree above and roots of their own branches, which the builder balances against
# the ungated flops.
estimate_parasitics -placement
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_R -buf_list {BUFx12_ASAP7_75t_R} \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$cts_options
report_cts -out_file $build/reports/cts_tree.rpt

# CONSTRAINTS ON THE TREE
# The port budgets count from the mean arrival at the registers, which the tree has
# just set, so the constraints are read again, now for both modes.
estimate_parasitics -placement
set clock_tree_built 1
read_both_modes
estimate_parasitics -placement

# REPAIR
# Hold is repaired with a few ps in hand, which flat timing of the top takes from the
# tile's own hold. Inputs have a minimum delay of 0 against the mean clock arrival and
# scan paths run straight from QN to SI, so about 4,700 ends miss hold at FF. The
# buffer cap of the repair is raised to let it finish.
repair_design {*}$repair_design_options
repair_timing -setup
unset_dont_use $hold_cells
repair_timing -hold -hold_margin [plan hold_margin] -max_buffer_percent 60

# LEGALIZATION
detailed_placement
check_placement -verbose

# OUTPUTS
write_db $build/4_cts.odb
write_def $build/4_cts.def

# REPORTS
# Each corner has a session of its own for the clock report, and each mode for timing.
file delete $build/reports/cts_insertion.rpt
foreach corner {ss tt ff} {
    exec env CORNER=$corner STAGE=4_cts REPORT=cts_insertion \
        [info nameofexecutable] -exit $flow_dir/common/clock_report.tcl >@ stdout 2>@ stderr
}
foreach mode {func shift} {
    foreach corner {ss ff} {
        exec env MODE=$mode CORNER=$corner STAGE=4_cts \
            [info nameofexecutable] -exit $flow_dir/common/mode_check.tcl >@ stdout 2>@ stderr
    }
}
