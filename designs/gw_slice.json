{
 "top": "gw_slice",
 "files": [
  "rtl/gw_pkg.sv",
  "rtl/clock_gate.sv",
  "rtl/gw_hdr_input.sv",
  "rtl/gw_outer_parse.sv",
  "rtl/gw_inner_pick.sv",
  "rtl/gw_sid_pick.sv",
  "rtl/gw_aligner.sv",
  "rtl/gw_locator_match.sv",
  "rtl/sram_256x64.sv",
  "rtl/sram_256x128.sv",
  "rtl/gw_sram_collar.sv",
  "rtl/gw_sid_table.sv",
  "rtl/gw_route_group.sv",
  "rtl/gw_route_engine.sv",
  "rtl/gw_adjacency.sv",
  "rtl/gw_lookup.sv",
  "rtl/gw_table_writer.sv",
  "rtl/gw_out_queue.sv",
  "rtl/gw_encap.sv",
  "rtl/gw_slice.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.7407,
   "target_ns": 0.7407
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "ermenek_gw_tb",
  "files": [
   "rtl/sync_2ff.sv",
   "rtl/clock_mux.sv",
   "rtl/gw_port_buffer.sv",
   "rtl/gw_pass_pipe.sv",
   "rtl/gw_ahb_target.sv",
   "rtl/gw_cmd_engine.sv",
   "rtl/gw_mbist_ctrl.sv",
   "rtl/gw_slice_feed.sv",
   "rtl/gw_reset_sync.sv",
   "rtl/ermenek_gw.sv",
   "tb/models/fakeram_256x64.v",
   "tb/models/fakeram_256x128.v",
   "model/gw_model_pkg.sv",
   "tb/gw_bench_pkg.sv",
   "tb/ermenek_gw_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "instance": "dut.u_slice0",
  "plusargs": [
   "+test=workload +seed=1",
   "+test=backpressure +seed=2",
   "+test=tables +seed=3",
   "+test=punt +seed=4",
   "+test=ahb +seed=5",
   "+test=mbist +seed=6",
   "+test=mbist_fail +seed=7 +sram_stuck=u_route.g_group[3]. +stuck_slices=15 +stuck_bit=5",
   "+test=mbist_traffic +seed=8",
   "+test=resets +seed=9",
   "+test=mbist_fail +seed=10 +sram_stuck=u_adjacency.g_half[1]. +stuck_slices=2 +stuck_bit=11 +sweep=0",
   "+test=tables +seed=11",
   "+test=mbist_fail +seed=12 +sram_stuck=u_sid.g_way[0]. +stuck_slices=1 +stuck_bit=0 +sweep=0"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/gw_model_pkg.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/gw_slice.func.sdc"
  ]
 },
 "goal": {
  "figure": "area",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
