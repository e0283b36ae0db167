{
 "top": "cru_part",
 "files": [
  "rtl/cru_pkg.sv",
  "rtl/base_mul.sv",
  "rtl/ext_mul.sv",
  "rtl/clock_gate.sv",
  "rtl/sram_64x256.sv",
  "rtl/table_bank.sv",
  "rtl/part_bist.sv",
  "rtl/qm_adder.sv",
  "rtl/pair_diff.sv",
  "rtl/product_queue.sv",
  "rtl/eq_expand.sv",
  "rtl/round_eval.sv",
  "rtl/fold_unit.sv",
  "rtl/part_ctrl.sv",
  "rtl/cru_part.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "cru_tb",
  "files": [
   "rtl/reg_bank.sv",
   "rtl/cdc_sync.sv",
   "rtl/reset_sync.sv",
   "rtl/sram_128x64.sv",
   "rtl/ahb_regs.sv",
   "rtl/ld_if.sv",
   "rtl/res_if.sv",
   "rtl/chal_if.sv",
   "rtl/combiner.sv",
   "rtl/tail_unit.sv",
   "rtl/mbist_ctrl.sv",
   "rtl/job_seq.sv",
   "rtl/cru_top.sv",
   "tb/cru_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 30,
  "instance": "dut.u_part0",
  "plusargs": [
   "+test=workload",
   "+test=virus",
   "+test=idle",
   "+test=mbist",
   "+test=claims",
   "+test=stalls",
   "+test=core_reset",
   "+test=fab_reset",
   "+test=both_resets",
   "+test=ahb",
   "+test=errors"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/cru_model.py",
 "macros": [
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/cru_part/config.mk",
  "sdc": [
   "constraints/cru_part.func.sdc"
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