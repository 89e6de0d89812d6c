set stage_corners tt
source [file dirname [info script]]/../flow/common/setup.tcl

read_db $::env(IR_DB)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*} $::env(IR_NETLIST)
