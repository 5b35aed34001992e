{
  "top": "gummite_dde",
  "files": [
    "build/fast/rtl/reset_sync.sv",
    "build/fast/rtl/clock_gate.sv",
    "build/fast/rtl/serial_divider.sv",
    "build/fast/rtl/config_registers.sv",
    "build/fast/rtl/stream_input.sv",
    "build/fast/rtl/frame_control.sv",
    "build/fast/rtl/coordinates.sv",
    "build/fast/rtl/splat.sv",
    "build/fast/rtl/accumulate.sv",
    "build/fast/rtl/splat_bank.sv",
    "build/fast/rtl/slice_bank.sv",
    "build/fast/rtl/slice.sv",
    "build/fast/rtl/enhance.sv",
    "build/fast/rtl/pixel_path.sv",
    "build/fast/rtl/grid_finisher.sv",
    "build/fast/rtl/tone_builder.sv",
    "build/fast/rtl/stream_output.sv",
    "build/fast/rtl/gummite_dde.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "+test=workload +cases=tests/cases_edgefix +period_ns=0.833",
      "+test=config +cases=tests/cases_edgefix +period_ns=0.833",
      "+test=surplus +cases=tests/cases_edgefix +period_ns=0.833",
      "+test=abort +cases=tests/cases_edgefix +period_ns=0.833",
      "+test=flat +cases=tests/cases_edgefix +period_ns=0.833",
      "+test=plateau0 +cases=tests/cases_edgefix +period_ns=0.833",
      "+test=geometry +cases=tests/cases_edgefix +period_ns=0.833",
      "+test=lines +cases=tests/cases_edgefix +period_ns=0.833",
      "+test=reset +cases=tests/cases_edgefix +period_ns=0.833",
      "+test=backpressure +seed=1 +cases=tests/cases_edgefix +period_ns=0.833",
      "+test=flatedge +cases=tests/cases_edgefix +period_ns=0.833"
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
    "config": "flow/fast_settings.tcl",
    "sdc": [
      "build/fast/constraints/func.sdc"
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
