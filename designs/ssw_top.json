{
  "top": "ssw_top",
  "files": [
    "rtl/ssw_pkg.sv",
    "rtl/ssw_sync.sv",
    "rtl/ssw_clock_gate.sv",
    "rtl/ssw_clock_mux.sv",
    "rtl/ssw_scan_lockup.sv",
    "rtl/ssw_sram_2p.sv",
    "rtl/ssw_ring_node.sv",
    "rtl/ssw_slice*.sv",
    "rtl/ssw_core*.sv",
    "rtl/ssw_top*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",      "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "ring_clk", "period_ns": 5.0,    "target_ns": 5.0},
    {"port": "scan_clk", "period_ns": 10.0,   "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ssw_tb",
    "files": [
      "tb/ssw_ref_model.sv",
      "tb/ssw_tb_*.sv",
      "tb/ssw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=packets",
      "+test=ecc",
      "+test=main_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=reconfig",
      "+test=arbitration",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=test_mode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ssw_ref_model.sv",
  "macros": ["fakeregfile_32x46", "ssw_slice", "ssw_core"],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": ["constraints/ssw_top.func.sdc"]
  },
  "goal": {"figure": "bench_egress_beats_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["ATOLL – A Next Generation System Area Network, section 4.1"]}
}
