{
  "top": "trac",
  "files": [
    "rtl/trac_pkg.sv",
    "rtl/trac_clock_gate.sv",
    "rtl/trac_sync.sv",
    "rtl/trac_sram.sv",
    "rtl/trac_ahb.sv",
    "rtl/trac_regs.sv",
    "rtl/trac_predict.sv",
    "rtl/trac_linebuf.sv",
    "rtl/trac_sched.sv",
    "rtl/trac_lane.sv",
    "rtl/trac_final.sv",
    "rtl/trac.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.52, "target_ns": 7.52},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "trac_tb",
    "files": ["tb/trac_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=halfrate",
      "+test=idle",
      "+test=onerow",
      "+test=latency",
      "+test=resets",
      "+test=host",
      "+test=frames",
      "+test=geometry",
      "+test=backpressure",
      "+test=sharing",
      "+test=races"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/trac_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/trac_func.sdc", "constraints/trac_shift.sdc"]},
  "goal": {"figure": "bench_max_window_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
