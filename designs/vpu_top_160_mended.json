{
  "top": "vpu_top",
  "files": [
    "build/spare2/src/rtl/common/vpu_pkg.sv",
    "build/spare2/src/rtl/common/vpu_clock_gate.sv",
    "build/spare2/src/rtl/common/vpu_reset_sync.sv",
    "build/spare2/src/rtl/common/vpu_sram_sp.sv",
    "build/spare2/src/rtl/common/vpu_sram_tp.sv",
    "build/spare2/src/rtl/slice/*.sv",
    "build/spare2/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 6.25, "target_ns": 6.25},
    {"port": "axi_clk", "period_ns": 12.5, "target_ns": 12.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "axi_aresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "vpu_tb",
    "files": ["build/spare2/src/tb/vpu_tb.sv"],
    "inc": ["build/spare2/src/tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ops",
      "+test=backpressure",
      "+test=rollback +then=inject_slices",
      "+test=fatal +then=inject_count,fatal_irq",
      "+test=axi +then=inject_fields,info_revision,irq_enable_readback,irq_mask",
      "+test=reset_core +then=inject_reset_core",
      "+test=reset_axi +then=inject_reset_axi,reset_axi_irq",
      "+test=reset_both +then=discarded_start",
      "+test=reset_sweep",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/spare2/src/model/vpu_model.py",
  "macros": ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "vpu_slice"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/vpu_top_160/config.mk", "sdc": ["constraints/vpu_top_160_func.sdc"]},
  "goal": {"figure": "bench_block_cycles", "claimed": 263},
  "lineage": {"kind": "own", "documents": []}
}
