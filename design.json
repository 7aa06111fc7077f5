{
  "top": "echo_canceller",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/coarse_replica.sv",
    "rtl/coefficient_ram.sv",
    "rtl/coefficient_update.sv",
    "rtl/command_control.sv",
    "rtl/dither_lfsr.sv",
    "rtl/echo_canceller.sv",
    "rtl/far_echo.sv",
    "rtl/far_filter.sv",
    "rtl/far_pair.sv",
    "rtl/far_update.sv",
    "rtl/far_window.sv",
    "rtl/fine_canceller.sv",
    "rtl/history_ram.sv",
    "rtl/loop_delay_meter.sv",
    "rtl/output_stage.sv",
    "rtl/pair_slice.sv",
    "rtl/phase_tracker.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_node.sv",
    "rtl/ring_registers.sv",
    "rtl/settings_transfer.sv",
    "rtl/status_transfer.sv",
    "rtl/symbol_history.sv",
    "rtl/sync_cell.sv",
    "rtl/truncation_filter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "echo_canceller_tb",
    "files": [
      "tb/test_channel.sv",
      "tb/ring_controller.sv",
      "tb/echo_canceller_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=core_reset +then=settings_reset",
      "+test=ring_reset +then=reset_settings",
      "+test=cadence",
      "+test=fullscale",
      "+test=far_window",
      "+test=meter",
      "+test=adapt_control +then=coarse_delay",
      "+test=registers +then=reset_command",
      "+test=coefficients +then=reset_operands",
      "+test=adc_gaps"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/echo_model.py",
  "macros": [
    "pair_slice",
    "far_echo",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/echo_canceller/setup.tcl",
    "sdc": [
      "constraints/echo_canceller.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "An asynchronous power-of-two LMS echo canceller",
      "DAC quantization noise cancellation"
    ]
  }
}
