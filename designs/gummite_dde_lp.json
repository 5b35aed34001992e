{
  "top": "gummite_dde",
  "files": [
    "build/lp/rtl/reset_sync.sv",
    "build/lp/rtl/clock_gate.sv",
    "build/lp/rtl/serial_divider.sv",
    "build/lp/rtl/config_registers.sv",
    "build/lp/rtl/stream_input.sv",
    "build/lp/rtl/frame_control.sv",
    "build/lp/rtl/coordinates.sv",
    "build/lp/rtl/splat.sv",
    "build/lp/rtl/accumulate.sv",
    "build/lp/rtl/splat_bank.sv",
    "build/lp/rtl/slice_bank.sv",
    "build/lp/rtl/slice.sv",
    "build/lp/rtl/enhance.sv",
    "build/lp/rtl/pixel_path.sv",
    "build/lp/rtl/grid_finisher.sv",
    "build/lp/rtl/tone_builder.sv",
    "build/lp/rtl/stream_output.sv",
    "build/lp/rtl/gummite_dde.sv"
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
