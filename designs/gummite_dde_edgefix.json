{
  "top": "gummite_dde",
  "files": [
    "build/edgefix/rtl/reset_sync.sv",
    "build/edgefix/rtl/clock_gate.sv",
    "build/edgefix/rtl/serial_divider.sv",
    "build/edgefix/rtl/config_registers.sv",
    "build/edgefix/rtl/stream_input.sv",
    "build/edgefix/rtl/frame_control.sv",
    "build/edgefix/rtl/coordinates.sv",
    "build/edgefix/rtl/splat.sv",
    "build/edgefix/rtl/accumulate.sv",
    "build/edgefix/rtl/splat_bank.sv",
    "build/edgefix/rtl/slice_bank.sv",
    "build/edgefix/rtl/slice.sv",
    "build/edgefix/rtl/enhance.sv",
    "build/edgefix/rtl/pixel_path.sv",
    "build/edgefix/rtl/grid_finisher.sv",
    "build/edgefix/rtl/tone_builder.sv",
    "build/edgefix/rtl/stream_output.sv",
    "build/edgefix/rtl/gummite_dde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gummite_dde_tb",
    "files": [
      "tb/gummite_dde_tb_pkg.sv",
      "tb/gummite_dde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases_edgefix"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases_edgefix",
      "+test=config +cases=tests/cases_edgefix",
      "+test=surplus +cases=tests/cases_edgefix",
      "+test=abort +cases=tests/cases_edgefix",
      "+test=flat +cases=tests/cases_edgefix",
      "+test=plateau0 +cases=tests/cases_edgefix",
      "+test=geometry +cases=tests/cases_edgefix",
      "+test=lines +cases=tests/cases_edgefix",
      "+test=reset +cases=tests/cases_edgefix",
      "+test=backpressure +seed=1 +cases=tests/cases_edgefix",
      "+test=flatedge +cases=tests/cases_edgefix"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gummite_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_rate_fps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
