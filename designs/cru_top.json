{
 "top": "cru_top",
 "files": [
  "rtl/cru_pkg.sv",
  "rtl/base_mul.sv",
  "rtl/ext_mul.sv",
  "rtl/clock_gate.sv",
  "rtl/reg_bank.sv",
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
  "rtl/cru_part.sv",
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
  "rtl/cru_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "fab_clk",
   "period_ns": 2.5,
   "target_ns": 2.5
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fab_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cru_tb",
  "files": [
   "tb/cru_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 30,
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
   "+test=errors",
   "+test=mbist_hold +stuck_sram_bit"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/cru_model.py",
 "macros": [
  "fakeram7_64x256",
  "fakeram7_128x64",
  "cru_part"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/cru_top/config.mk",
  "sdc": [
   "constraints/cru_top.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_job_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}