{
  "top": "hpu_top",
  "files": [
    "rtl/common/hpu_pkg.sv",
    "rtl/common/hpu_sync.sv",
    "rtl/common/hpu_reset_sync.sv",
    "rtl/common/hpu_clock_gate.sv",
    "rtl/common/hpu_bank.sv",
    "rtl/common/hpu_line_ram.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "tdc_clk0",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "tdc_clk1",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "tdc_clk2",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "tdc_clk3",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "hpu_top_tb",
    "files": [
      "tb/hpu_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=raster",
      "+test=commit",
      "+test=late_slice",
      "+test=stop_restart",
      "+test=soft_reset",
      "+test=resets",
      "+test=stall",
      "+test=restart",
      "+test=lockstep",
      "+test=stale_band",
      "+test=refused_pass"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hpu_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "hpu_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/hpu_top/config.mk", "sdc": ["constraints/hpu_top.sdc"]},
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
