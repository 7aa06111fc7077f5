{
  "top": "echo_canceller",
  "files": [
    "build/eco/rtl/clock_gate.sv",
    "build/eco/rtl/coarse_replica.sv",
    "build/eco/rtl/coefficient_ram.sv",
    "build/eco/rtl/coefficient_update.sv",
    "build/eco/rtl/command_control.sv",
    "build/eco/rtl/dither_lfsr.sv",
    "build/eco/rtl/echo_canceller.sv",
    "build/eco/rtl/far_echo.sv",
    "build/eco/rtl/far_filter.sv",
    "build/eco/rtl/far_pair.sv",
    "build/eco/rtl/far_update.sv",
    "build/eco/rtl/far_window.sv",
    "build/eco/rtl/fine_canceller.sv",
    "build/eco/rtl/history_ram.sv",
    "build/eco/rtl/loop_delay_meter.sv",
    "build/eco/rtl/output_stage.sv",
    "build/eco/rtl/pair_slice.sv",
    "build/eco/rtl/phase_tracker.sv",
    "build/eco/rtl/reset_sync.sv",
    "build/eco/rtl/ring_node.sv",
    "build/eco/rtl/ring_registers.sv",
    "build/eco/rtl/settings_transfer.sv",
    "build/eco/rtl/status_transfer.sv",
    "build/eco/rtl/symbol_history.sv",
    "build/eco/rtl/sync_cell.sv",
    "build/eco/rtl/truncation_filter.sv"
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
      "tests/cases",
      "tests/cases_rev2"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=tests/cases_rev2/workload",
      "+test=converge +case=tests/cases_rev2/converge",
      "+test=core_reset +then=settings_reset",
      "+test=ring_reset +then=reset_settings",
      "+test=cadence",
      "+test=fullscale +case=tests/cases_rev2/fullscale",
      "+test=far_window",
      "+test=meter",
      "+test=adapt_control +then=coarse_delay",
      "+test=registers +then=reset_command",
      "+test=coefficients +then=reset_operands",
      "+test=adc_gaps +case=tests/cases_rev2/adc_gaps"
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
