{
 "top": "map_bank",
 "files": [
  "rtl/tpf_pkg.sv",
  "rtl/map_bank.sv",
  "rtl/map_bank_compare.sv",
  "rtl/map_bank_dispatch_buffer.sv",
  "rtl/map_bank_fill_buffer.sv",
  "rtl/map_bank_filter.sv",
  "rtl/map_bank_release_queue.sv",
  "rtl/map_way_sram.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "tpf_tb",
  "files": [
   "rtl/tpf_ahb_config.sv",
   "rtl/tpf_ahb_slave.sv",
   "rtl/tpf_cfg_regs.sv",
   "rtl/tpf_dispatch.sv",
   "rtl/tpf_md_engine.sv",
   "rtl/tpf_md_notice_queue.sv",
   "rtl/tpf_md_page_buffer.sv",
   "rtl/tpf_md_page_table.sv",
   "rtl/tpf_md_remove_queue.sv",
   "rtl/tpf_mesh_station.sv",
   "rtl/tpf_ob_decide.sv",
   "rtl/tpf_ob_entry.sv",
   "rtl/tpf_ob_release.sv",
   "rtl/tpf_ob_stream_alloc.sv",
   "rtl/tpf_ob_tu_read.sv",
   "rtl/tpf_order_buffer.sv",
   "rtl/tpf_prefetch_queue.sv",
   "rtl/tpf_reset_sync.sv",
   "rtl/tpf_sync.sv",
   "rtl/tpf_top.sv",
   "rtl/tpf_training_unit.sv",
   "rtl/tu_regfile.sv",
   "tb/tpf_tb_model.sv",
   "tb/tpf_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=mesh",
   "+test=review",
   "+test=metadata",
   "+test=evict_fill",
   "+test=reset_main",
   "+test=reset_fabric",
   "+test=registers",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=mixed +seed=3"
  ],
  "instance": "dut.u_bank0",
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "tb/tpf_tb_model.sv",
 "macros": [
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/map_bank.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
