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
  "top": "deint_tb",
  "files": [
   "rtl/deint_sync.sv",
   "rtl/deint_sync_set.sv",
   "rtl/deint_reset_sync.sv",
   "rtl/deint_clock_gate.sv",
   "rtl/deint_clock_mux.sv",
   "rtl/deint_carrier_in.sv",
   "rtl/deint_tmcc_majority.sv",
   "rtl/deint_tmcc_decoder.sv",
   "rtl/deint_freq_deinterleave.sv",
   "rtl/deint_link_eq.sv",
   "rtl/deint_eq_path.sv",
   "rtl/deint_sram_pingpong.sv",
   "rtl/deint_register_slice.sv",
   "rtl/deint_link_core.sv",
   "rtl/deint_scheduler.sv",
   "rtl/deint_distributor.sv",
   "rtl/deint_merge.sv",
   "rtl/deint_registers.sv",
   "rtl/deint_register_port.sv",
   "rtl/deint_top.sv",
   "model/deint_model_pkg.sv",
   "tb/deint_tb_pkg.sv",
   "tb/deint_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_part0",
  "plusargs": [
   "+test=workload",
   "+test=one_layer",
   "+test=modes",
   "+test=hold_a",
   "+test=idle_gap",
   "+test=reset_core",
   "+test=reset_eq",
   "+test=reset_reg",
   "+test=tmcc",
   "+test=params",
   "+test=registers",
   "+test=long"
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