{
  "top": "csm",
  "files": [
    "rtl/csm_pkg.sv",
    "rtl/csm.sv",
    "rtl/csm_clock_gate.sv",
    "rtl/csm_divider.sv",
    "rtl/csm_fft.sv",
    "rtl/csm_fft_butterfly.sv",
    "rtl/csm_fft_complex_multiplier.sv",
    "rtl/csm_fft_delay_line.sv",
    "rtl/csm_fft_feedback_stage.sv",
    "rtl/csm_fft_index_counter.sv",
    "rtl/csm_fft_twiddle_rom.sv",
    "rtl/csm_fft_twiddle_stage.sv",
    "rtl/csm_frame_input.sv",
    "rtl/csm_front_end.sv",
    "rtl/csm_pass_through.sv",
    "rtl/csm_peak.sv",
    "rtl/csm_register_bank.sv",
    "rtl/csm_register_port.sv",
    "rtl/csm_reset_synchronizer.sv",
    "rtl/csm_result_output.sv",
    "rtl/csm_sequencer.sv",
    "rtl/csm_sram_256x128.sv",
    "rtl/csm_sram_256x64.sv",
    "rtl/csm_synchronizer.sv",
    "rtl/csm_tracker.sv",
    "rtl/csm_transpose.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csm_tb",
    "files": [
      "tb/csm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=backpressure +seed=3",
      "+test=impulse",
      "+test=degenerate",
      "+test=lines",
      "+test=long_line",
      "+test=registers +seed=4",
      "+test=reset_core +seed=5",
      "+test=reset_register +seed=6",
      "+test=pass_through +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles_at_two_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "the smolarith API documentation, section Division"
    ]
  }
}