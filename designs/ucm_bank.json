{
  "top": "ucm_bank",
  "files": [
    "rtl/ucm_clock_gate.sv",
    "rtl/ucm_sram.sv",
    "rtl/ucm_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tevel_ucm_tb",
    "instance": "dut.u_bank_d0",
    "files": [
      "rtl/ucm_pkg.sv",
      "rtl/ucm_sync.sv",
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
      "rtl/tevel_ucm.sv",
      "tb/tevel_ucm_tb.sv"
    ],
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
    {"name": "fakeram_256x128", "kind": "kit SRAM", "model": "tb/fakeram_256x128.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/ucm_bank_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
