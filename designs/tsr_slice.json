{
  "top": "tsr_slice",
  "files": [
    "rtl/common/tsr_pkg.sv",
    "rtl/common/tsr_clock_gate.sv",
    "rtl/common/tsr_sram.sv",
    "rtl/slice/tsr_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.7407, "target_ns": 0.7407}],
  "reset": {"port": "rst_in_n", "active": "low", "sync": true},
  "bench": {
    "top": "tsr_tb",
    "files": [
      "rtl/common/tsr_sync.sv",
      "rtl/common/tsr_reset_sync.sv",
      "rtl/top/tsr_reset.sv",
      "rtl/top/tsr_top.sv",
      "tb/tsr_tb.sv"
    ],
    "inc": [],
    "instance": "dut.g_slice[7].u_slice",
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": ["fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "mk/flow.mk", "sdc": ["constraints/tsr_slice.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
