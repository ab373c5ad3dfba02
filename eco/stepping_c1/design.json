{
  "top": "kedge_pte",
  "files": [
    "build/stepping_c1/rtl/pte_sram_512x32.v",
    "build/stepping_c1/rtl/pte_clock_gate.v",
    "build/stepping_c1/rtl/pte_sync.v",
    "build/stepping_c1/rtl/pte_reset_sync.v",
    "build/stepping_c1/rtl/pte_ahb_slave.v",
    "build/stepping_c1/rtl/pte_host_cdc.v",
    "build/stepping_c1/rtl/pte_regs.v",
    "build/stepping_c1/rtl/pte_edge_in.v",
    "build/stepping_c1/rtl/pte_dt.v",
    "build/stepping_c1/rtl/pte_bank_port.v",
    "build/stepping_c1/rtl/pte_bank_xbar.v",
    "build/stepping_c1/rtl/pte_recip.v",
    "build/stepping_c1/rtl/pte_project.v",
    "build/stepping_c1/rtl/pte_gather.v",
    "build/stepping_c1/rtl/pte_jacobian.v",
    "build/stepping_c1/rtl/pte_accum.v",
    "build/stepping_c1/rtl/pte_cordic.v",
    "build/stepping_c1/rtl/pte_solve.v",
    "build/stepping_c1/rtl/pte_lm_seq.v",
    "build/stepping_c1/rtl/pte_pose_out.v",
    "build/stepping_c1/rtl/kedge_pte.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 11.0, "target_ns": 11.0},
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
      "+test=workload +stepping_c1",
      "+test=registers +stepping_c1",
      "+test=streams +seed=7 +stepping_c1",
      "+test=core_reset +stepping_c1",
      "+test=host_reset +stepping_c1",
      "+test=review_transform +stepping_c1",
      "+test=review_loss +stepping_c1",
      "+test=review_steps +stepping_c1",
      "+test=review_depth +stepping_c1",
      "+test=poses,rounding +stepping_c1",
      "+test=enable_sweep,reset_sweep +stepping_c1",
      "+test=min_iter +stepping_c1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kedge_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config_c.mk", "sdc": ["constraints/kedge_pte_c_clock.sdc", "constraints/kedge_pte_func.sdc"]},
  "goal": {"figure": "bench_iteration_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
