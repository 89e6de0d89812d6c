{
 "top": "estampie",
 "files": [
  "rtl/common/clock_gate.sv",
  "rtl/common/clock_mux.sv",
  "rtl/common/sync_cell.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/ds_ram.sv",
  "rtl/common/tag_ram.sv",
  "rtl/lane/setup_plane.sv",
  "rtl/lane/lane_queue.sv",
  "rtl/lane/lane_setup.sv",
  "rtl/lane/interp.sv",
  "rtl/lane/ds_update.sv",
  "rtl/lane/tag_update.sv",
  "rtl/lane/lane_resolve.sv",
  "rtl/lane/lane.sv",
  "rtl/top/distributor.sv",
  "rtl/top/bcast_stage.sv",
  "rtl/top/resolve.sv",
  "rtl/top/config_crossing.sv",
  "rtl/top/status_crossing.sv",
  "rtl/top/reg_ring.sv",
  "rtl/top/estampie.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.666,
   "target_ns": 0.666
  },
  {
   "port": "ring_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  },
  {
   "port": "scan_clk",
   "period_ns": null,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "estampie_tb",
  "files": [
   "tb/estampie_ref_pkg.sv",
   "tb/estampie_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=virus",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=forwarding",
   "+test=backpressure",
   "+test=ring",
   "+test=clk_reset",
   "+test=clk_reset_config",
   "+test=ring_reset",
   "+test=lane_stream",
   "+test=depth_bits"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/estampie_ref_pkg.sv",
 "macros": [
  "fakeregfile_128x64",
  "fakeram7_128x64",
  "lane"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/estampie_func.sdc"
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