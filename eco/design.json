{
  "top": "imdc",
  "files": [
    "build/eco/src/rtl/imdc_average.sv",
    "build/eco/src/rtl/imdc_avg_bank.sv",
    "build/eco/src/rtl/imdc_axil_regfile.sv",
    "build/eco/src/rtl/imdc_axil_slave.sv",
    "build/eco/src/rtl/imdc_bin_reader.sv",
    "build/eco/src/rtl/imdc_butterfly.sv",
    "build/eco/src/rtl/imdc_capture.sv",
    "build/eco/src/rtl/imdc_clock_gate.sv",
    "build/eco/src/rtl/imdc_coef_port.sv",
    "build/eco/src/rtl/imdc_control.sv",
    "build/eco/src/rtl/imdc_cross_spectrum.sv",
    "build/eco/src/rtl/imdc_divider.sv",
    "build/eco/src/rtl/imdc_fft_sequencer.sv",
    "build/eco/src/rtl/imdc_fine_table.sv",
    "build/eco/src/rtl/imdc_newton.sv",
    "build/eco/src/rtl/imdc_prefix_adder.sv",
    "build/eco/src/rtl/imdc_product_sum.sv",
    "build/eco/src/rtl/imdc_reset_sync.sv",
    "build/eco/src/rtl/imdc_rotator.sv",
    "build/eco/src/rtl/imdc_round_sat.sv",
    "build/eco/src/rtl/imdc_row_sum.sv",
    "build/eco/src/rtl/imdc_spectral.sv",
    "build/eco/src/rtl/imdc_square_sum.sv",
    "build/eco/src/rtl/imdc_term_accumulate.sv",
    "build/eco/src/rtl/imdc_transform.sv",
    "build/eco/src/rtl/imdc_twiddle_rom.sv",
    "build/eco/src/rtl/imdc_window.sv",
    "build/eco/src/rtl/imdc_work_bank.sv",
    "build/eco/src/rtl/imdc.sv"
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
      "build/eco/src/tb/imdc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload +cases=build/eco/src/tests/cases",
      "+test=handshake +seed=1 +cases=build/eco/src/tests/cases",
      "+test=handshake +seed=2 +cases=build/eco/src/tests/cases",
      "+test=handshake +seed=3 +cases=build/eco/src/tests/cases",
      "+test=limits +cases=build/eco/src/tests/cases",
      "+test=closed_loop +cases=build/eco/src/tests/cases",
      "+test=core_reset +cases=build/eco/src/tests/cases",
      "+test=axil_reset +cases=build/eco/src/tests/cases",
      "+test=config +cases=build/eco/src/tests/cases",
      "+test=flags_strobe +cases=build/eco/src/tests/cases",
      "+test=flags_timing +cases=build/eco/src/tests/cases",
      "+test=flags_reset +cases=build/eco/src/tests/cases"
    ]
  },
  "spec": "doc/imdc.rst",
  "model": "build/eco/src/model/imdc_model.py",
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
