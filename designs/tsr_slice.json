{
  "top": "tsr_slice",
  "files": [
    "rtl/common/tsr_pkg.sv",
    "rtl/common/tsr_clock_gate.sv",
    "rtl/common/tsr_sram.sv",
    "rtl/common/tsr_request_merge.sv",
    "rtl/common/tsr_bus_repeater.sv",
    "rtl/common/tsr_bus_tap.sv",
    "rtl/slice/tsr_request_launch.sv",
    "rtl/slice/tsr_return_capture.sv",
    "rtl/slice/tsr_rf_reader.sv",
    "rtl/slice/tsr_slice_control.sv",
    "rtl/slice/tsr_sram_pair.sv",
    "rtl/slice/tsr_staging.sv",
    "rtl/slice/tsr_writeback.sv",
    "rtl/slice/tsr_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    }
  ],
  "reset": {
    "port": "rst_in_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tsr_tb",
    "files": [
      "rtl/common/tsr_sync.sv",
      "rtl/common/tsr_reset_sync.sv",
      "rtl/top/tsr_completion.sv",
      "rtl/top/tsr_control_bus.sv",
      "rtl/top/tsr_core.sv",
      "rtl/top/tsr_first_set.sv",
      "rtl/top/tsr_intake.sv",
      "rtl/top/tsr_issue.sv",
      "rtl/top/tsr_packetizer.sv",
      "rtl/top/tsr_regs.sv",
      "rtl/top/tsr_regs_core.sv",
      "rtl/top/tsr_regs_fabric.sv",
      "rtl/top/tsr_request_output.sv",
      "rtl/top/tsr_reset.sv",
      "rtl/top/tsr_return_broadcast.sv",
      "rtl/top/tsr_return_input.sv",
      "rtl/top/tsr_return_lookup.sv",
      "rtl/top/tsr_slot_table.sv",
      "rtl/top/tsr_tag_allocator.sv",
      "rtl/top/tsr_tag_table.sv",
      "rtl/top/tsr_top.sv",
      "model/tsr_reference.sv",
      "tb/tsr_tb_pkg.sv",
      "tb/tsr_rf_bank.sv",
      "tb/tsr_sequencer.sv",
      "tb/tsr_sampler.sv",
      "tb/tsr_scoreboard.sv",
      "tb/tsr_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.g_slice[7].u_slice",
    "plusargs": [
      "+test=workload"
    ],
    "data": [
      "tests/cases/directed.txt"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/tsr_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
