{
  "top": "tevel_ucm",
  "files": [
    "rtl/ucm_pkg.sv",
    "rtl/ucm_sync.sv",
    "rtl/ucm_clock_gate.sv",
    "rtl/ucm_sram.sv",
    "rtl/ucm_bank.sv",
    "rtl/ucm_req_in.sv",
    "rtl/ucm_normalizer.sv",
    "rtl/ucm_lane.sv",
    "rtl/ucm_path_lanes.sv",
    "rtl/ucm_lanes.sv",
    "rtl/ucm_requester.sv",
    "rtl/ucm_arbiter.sv",
    "rtl/ucm_probe_xbar.sv",
    "rtl/ucm_resolve.sv",
    "rtl/ucm_path_probe.sv",
    "rtl/ucm_result.sv",
    "rtl/ucm_axil_regs.sv",
    "rtl/ucm_insert_engine.sv",
    "rtl/ucm_control.sv",
    "rtl/tevel_ucm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "axil_clk", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axil_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tevel_ucm_tb",
    "files": ["tb/tevel_ucm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=random_1",
      "+test=random_2",
      "+test=banks",
      "+test=conflict",
      "+test=kickout",
      "+test=long",
      "+test=update",
      "+test=backpressure",
      "+test=errors",
      "+test=stash",
      "+test=reset",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ucm_model.py",
  "macros": [
    {"name": "fakeram_256x128", "kind": "kit SRAM", "model": "tb/fakeram_256x128.sv"},
    {"name": "ucm_bank", "kind": "hardened tile", "views": "build/ucm_bank/views"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/tevel_ucm_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_request", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
