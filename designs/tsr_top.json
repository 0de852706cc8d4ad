{
  "top": "tsr_top",
  "files": [
    "rtl/common/tsr_pkg.sv",
    "rtl/common/tsr_clock_gate.sv",
    "rtl/common/tsr_sram.sv",
    "rtl/common/tsr_request_merge.sv",
    "rtl/common/tsr_bus_repeater.sv",
    "rtl/common/tsr_bus_tap.sv",
    "rtl/common/tsr_sync.sv",
    "rtl/common/tsr_reset_sync.sv",
    "rtl/slice/tsr_request_launch.sv",
    "rtl/slice/tsr_return_capture.sv",
    "rtl/slice/tsr_rf_reader.sv",
    "rtl/slice/tsr_slice_control.sv",
    "rtl/slice/tsr_sram_pair.sv",
    "rtl/slice/tsr_staging.sv",
    "rtl/slice/tsr_writeback.sv",
    "rtl/slice/tsr_slice.sv",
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
    "rtl/top/tsr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "fab_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsr_tb",
    "files": [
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
    "data": [
      "tests/cases/directed.txt"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reverse",
      "+test=even_first",
      "+test=directed",
      "+test=errors +seed=3",
      "+test=core_reset +seed=4",
      "+test=fab_reset +seed=5",
      "+test=registers+tag_limit_churn +seed=6 +writes=400",
      "+test=core_reset_phases +seed=9",
      "+test=fab_reset_phases +seed=10"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tsr_reference.sv",
  "macros": [
    "fakeram7_64x256",
    "tsr_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/tsr_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
