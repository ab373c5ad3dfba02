{
  "top": "kedge_pte",
  "files": [
    "rtl/pte_sram_512x32.v",
    "rtl/pte_clock_gate.v",
    "rtl/pte_sync.v",
    "rtl/pte_reset_sync.v",
    "rtl/pte_ahb_slave.v",
    "rtl/pte_host_cdc.v",
    "rtl/pte_regs.v",
    "rtl/pte_edge_in.v",
    "rtl/pte_dt.v",
    "rtl/pte_bank_port.v",
    "rtl/pte_bank_xbar.v",
    "rtl/pte_recip.v",
    "rtl/pte_project.v",
    "rtl/pte_gather.v",
    "rtl/pte_jacobian.v",
    "rtl/pte_accum.v",
    "rtl/pte_cordic.v",
    "rtl/pte_solve.v",
    "rtl/pte_lm_seq.v",
    "rtl/pte_pose_out.v",
    "rtl/kedge_pte.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "kedge_pte_tb",
    "files": ["tb/kedge_pte_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=streams +seed=7",
      "+test=core_reset",
      "+test=host_reset",
      "+test=review_transform",
      "+test=review_loss",
      "+test=review_steps",
      "+test=review_depth",
      "+test=poses",
      "+test=rounding",
      "+test=enable_sweep,reset_sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kedge_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/kedge_pte_func.sdc"]},
  "goal": {"figure": "bench_iteration_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
