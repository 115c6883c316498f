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
  "top": "map_bank_tb",
  "files": [
   "tb/map_bank_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+seed=1",
   "+seed=2",
   "+seed=3"
  ],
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
