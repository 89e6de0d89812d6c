rtl/common/clock_gate.sv
rtl/lane/setup_plane.sv
rtl/lane/lane_queue.sv
rtl/lane/lane_setup.sv
rtl/lane/interp.sv
rtl/lane/ds_update.sv
rtl/lane/tag_update.sv
rtl/lane/lane_resolve.sv
rtl/lane/lane.sv
