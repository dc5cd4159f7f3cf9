{
  "top": "hpu_slice",
  "files": [
    "rtl/common/hpu_pkg.sv",
    "rtl/common/hpu_sync.sv",
    "rtl/common/hpu_reset_sync.sv",
    "rtl/common/hpu_clock_gate.sv",
    "rtl/common/hpu_bank.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.30, "target_ns": 7.30},
    {"port": "tdc_clk", "period_ns": 8.0, "target_ns": 8.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "hpu_slice_tb",
    "files": ["tb/hpu_slice_tb.sv"],
    "inc": [],
    "data": ["tests/cases/slice"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=swap_hazard",
      "+test=close_markers",
      "+test=edges",
      "+test=stop",
      "+test=backpressure",
      "+test=resets",
      "+test=rejoin",
      "+test=missing_marker",
      "+test=near_return",
      "+test=freeze",
      "+test=fifo_stop"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hpu_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/hpu_slice/config.mk", "sdc": ["constraints/hpu_slice.sdc"]},
  "goal": {"figure": "bench_scan_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
