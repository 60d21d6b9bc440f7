{
 "top": "deint_part",
 "files": [
  "rtl/deint_pkg.sv",
  "rtl/deint_sram_bank.sv",
  "rtl/deint_cell_in.sv",
  "rtl/deint_delay_address.sv",
  "rtl/deint_bank_arbiter.sv",
  "rtl/deint_reorder_buffer.sv",
  "rtl/deint_soft_demapper.sv",
  "rtl/deint_soft_out.sv",
  "rtl/deint_part.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 11.428,
   "target_ns": 11.428
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "deint_part_tb",
  "files": [
   "model/deint_model_pkg.sv",
   "tb/deint_tb_pkg.sv",
   "tb/deint_part_tb_pkg.sv",
   "tb/deint_part_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=codes +mode=1",
   "+test=codes +mode=2",
   "+test=codes +mode=3",
   "+test=blocked",
   "+test=hold_a",
   "+test=hold_b",
   "+test=clears",
   "+test=reset",
   "+test=long",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/deint_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_2048x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/deint_part/setup.tcl",
  "sdc": [
   "constraints/deint_part_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}