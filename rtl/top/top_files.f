rtl/common/clock_gate.sv
rtl/common/clock_mux.sv
rtl/common/sync_cell.sv
rtl/common/reset_sync.sv
rtl/common/ds_ram.sv
rtl/common/tag_ram.sv
rtl/top/distributor.sv
rtl/top/bcast_stage.sv
rtl/top/resolve.sv
rtl/top/config_crossing.sv
rtl/top/status_crossing.sv
rtl/top/reg_ring.sv
rtl/top/estampie.sv
