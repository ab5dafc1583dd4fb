{
 "top": "rbu_top",
 "files": [
  "rtl/common/rbu_pkg.sv",
  "rtl/common/rbu_clock_gate.sv",
  "rtl/common/rbu_reset_sync.sv",
  "rtl/common/rbu_sync.sv",
  "rtl/mem/rbu_ram_256x128.sv",
  "rtl/mem/rbu_ram_256x64.sv",
  "rtl/mem/rbu_ram_256x32.sv",
  "rtl/mem/rbu_ram_128x64.sv",
  "rtl/mem/rbu_ram_64x28.sv",
  "rtl/part/rbu_fp_mul.sv",
  "rtl/part/rbu_fp_add.sv",
  "rtl/part/rbu_isect_seed.sv",
  "rtl/part/rbu_isect.sv",
  "rtl/part/rbu_cmd_queue.sv",
  "rtl/part/rbu_ray_intake.sv",
  "rtl/part/rbu_ray_state.sv",
  "rtl/part/rbu_binning_timer.sv",
  "rtl/part/rbu_binning.sv",
  "rtl/part/rbu_issue_queue.sv",
  "rtl/part/rbu_fetch_ctrl.sv",
  "rtl/part/rbu_test_seq.sv",
  "rtl/part/rbu_hit_update.sv",
  "rtl/part/rbu_hit_queue.sv",
  "rtl/part/rbu_part.sv",
  "rtl/top/rbu_fifo.sv",
  "rtl/top/rbu_nf_stage.sv",
  "rtl/top/rbu_east_column.sv",
  "rtl/top/rbu_spine_node.sv",
  "rtl/top/rbu_fetch_arbiter.sv",
  "rtl/top/rbu_l1_request_port.sv",
  "rtl/top/rbu_fill_serializer.sv",
  "rtl/top/rbu_apb_regs.sv",
  "rtl/top/rbu_main_regs.sv",
  "rtl/top/rbu_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "apb_clk",
   "period_ns": 10.0,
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
   "port": "apb_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rbu_tb",
  "files": [
   "rtl/mem/models/fakeram_256x128.v",
   "rtl/mem/models/fakeram_256x64.v",
   "rtl/mem/models/fakeram7_256x32.v",
   "rtl/mem/models/fakeram7_128x64.v",
   "rtl/mem/models/fakeram7_64x28.v",
   "tb/rbu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=random",
   "+test=bundles",
   "+test=flush",
   "+test=errors",
   "+test=ordering",
   "+test=geometry",
   "+test=apb",
   "+test=nfbus",
   "+test=reset_main",
   "+test=reset_apb",
   "+test=reset_both"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/rbu_model.py",
 "macros": [
  "rbu_part",
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeram7_256x32",
  "fakeram7_128x64",
  "fakeram7_64x28"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/rbu_top/config.mk",
  "sdc": [
   "flow/constraints/rbu_top.sdc"
  ]
 },
 "goal": {
  "figure": "bench_test_rate_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
