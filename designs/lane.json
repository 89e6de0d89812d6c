{
 "top": "lane",
 "files": [
  "rtl/common/clock_gate.sv",
  "rtl/lane/setup_plane.sv",
  "rtl/lane/lane_queue.sv",
  "rtl/lane/lane_setup.sv",
  "rtl/lane/interp.sv",
  "rtl/lane/ds_update.sv",
  "rtl/lane/tag_update.sv",
  "rtl/lane/lane_resolve.sv",
  "rtl/lane/lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.666,
   "target_ns": 0.666
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "estampie_tb",
  "files": [
   "models/sram_activity_pkg.sv",
   "models/fakeregfile_128x64.sv",
   "models/fakeram7_128x64.sv",
   "rtl/common/clock_mux.sv",
   "rtl/common/sync_cell.sv",
   "rtl/common/reset_sync.sv",
   "rtl/common/ds_ram.sv",
   "rtl/common/tag_ram.sv",
   "rtl/top/distributor.sv",
   "rtl/top/bcast_stage.sv",
   "rtl/top/resolve.sv",
   "rtl/top/config_crossing.sv",
   "rtl/top/status_crossing.sv",
   "rtl/top/reg_ring.sv",
   "rtl/top/estampie.sv",
   "tb/estampie_ref_pkg.sv",
   "tb/estampie_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_lane_0",
  "plusargs": [
   "+test=virus",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=forwarding",
   "+test=backpressure",
   "+test=ring",
   "+test=clk_reset",
   "+test=ring_reset",
   "+test=lane_stream",
   "+test=depth_bits"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/estampie_ref_pkg.sv",
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/lane_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_fill_rate_msps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}