set stage_corners ss
source [file dirname [info script]]/../common/setup.tcl

# DATABASE
read_db $build/2_floorplan.odb
read_constraints $root/constraints/lane_func.sdc
set_routing_layers -signal M2-[plan top_layer]
stage_hook place

# GLOBAL PLACEMENT
global_placement -timing_driven -density [expr {[plan utilization] + 0.05}]

# REPAIR
estimate_parasitics -placement
repair_design {*}$repair_design_options
repair_timing -setup

# LEGALIZATION
detailed_placement
check_placement -verbose

# OUTPUTS
write_db $build/3_place.odb
write_def $build/3_place.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build/3_place.v

# TIMING AT SS
# Each mode is timed in a session of its own on the saved layout.
foreach mode {func shift} {
    exec env MODE=$mode [info nameofexecutable] -exit $flow_dir/common/mode_check.tcl >@ stdout 2>@ stderr
}
