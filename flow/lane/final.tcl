set stage_corners ss
source [file dirname [info script]]/../common/setup.tcl

read_db $build/6_eco.odb

# NETLIST
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $build/lane.v

# PARASITICS
# The kit's extraction rules hold a single process corner, so the three files carry
# the same extraction under the name of each corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {ss tt ff} {
    write_spef $build/lane_$corner.spef
}
