{
  "top": "imdc",
  "files": [
    "rtl/imdc_average.sv",
    "rtl/imdc_avg_bank.sv",
    "rtl/imdc_axil_regfile.sv",
    "rtl/imdc_axil_slave.sv",
    "rtl/imdc_bin_reader.sv",
    "rtl/imdc_butterfly.sv",
    "rtl/imdc_capture.sv",
    "rtl/imdc_clock_gate.sv",
    "rtl/imdc_coef_port.sv",
    "rtl/imdc_control.sv",
    "rtl/imdc_cross_spectrum.sv",
    "rtl/imdc_divider.sv",
    "rtl/imdc_fft_sequencer.sv",
    "rtl/imdc_fine_table.sv",
    "rtl/imdc_newton.sv",
    "rtl/imdc_prefix_adder.sv",
    "rtl/imdc_product_sum.sv",
    "rtl/imdc_reset_sync.sv",
    "rtl/imdc_rotator.sv",
    "rtl/imdc_round_sat.sv",
    "rtl/imdc_row_sum.sv",
    "rtl/imdc_spectral.sv",
    "rtl/imdc_square_sum.sv",
    "rtl/imdc_term_accumulate.sv",
    "rtl/imdc_transform.sv",
    "rtl/imdc_twiddle_rom.sv",
    "rtl/imdc_window.sv",
    "rtl/imdc_work_bank.sv",
    "rtl/imdc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axil_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "imdc_tb",
    "files": [
      "tb/imdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=handshake +seed=1",
      "+test=handshake +seed=2",
      "+test=handshake +seed=3",
      "+test=limits",
      "+test=closed_loop",
      "+test=core_reset,axil_reset",
      "+test=config",
      "+test=flags_strobe",
      "+test=flags_timing",
      "+test=flags_reset",
      "+test=reset_write,axil_reset_load,align_settle,align_reset,two_ranges,clear_reset,align_apart,align_hunt"
    ]
  },
  "spec": "doc/imdc.rst",
  "model": "model/imdc_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/imdc_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
