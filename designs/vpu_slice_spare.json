{
  "top": "vpu_slice",
  "files": [
    "rtl/common/vpu_pkg.sv",
    "rtl/common/vpu_clock_gate.sv",
    "rtl/common/vpu_sram_sp.sv",
    "rtl/common/vpu_sram_tp.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.142, "target_ns": 7.142}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "vpu_tb",
    "files": ["rtl/common/vpu_reset_sync.sv", "rtl/top/*.sv", "tb/vpu_tb.sv"],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=ops",
      "+test=backpressure",
      "+test=rollback",
      "+test=fatal",
      "+test=axi",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vpu_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/vpu_slice_compact/config.mk", "sdc": ["constraints/vpu_slice_func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": 263},
  "lineage": {"kind": "own", "documents": []}
}
