{
  "top": "gummite_dde",
  "files": [
    "build/codeclip/rtl/reset_sync.sv",
    "build/codeclip/rtl/clock_gate.sv",
    "build/codeclip/rtl/serial_divider.sv",
    "build/codeclip/rtl/config_registers.sv",
    "build/codeclip/rtl/stream_input.sv",
    "build/codeclip/rtl/frame_control.sv",
    "build/codeclip/rtl/coordinates.sv",
    "build/codeclip/rtl/splat.sv",
    "build/codeclip/rtl/accumulate.sv",
    "build/codeclip/rtl/splat_bank.sv",
    "build/codeclip/rtl/slice_bank.sv",
    "build/codeclip/rtl/slice.sv",
    "build/codeclip/rtl/enhance.sv",
    "build/codeclip/rtl/pixel_path.sv",
    "build/codeclip/rtl/grid_finisher.sv",
    "build/codeclip/rtl/tone_builder.sv",
    "build/codeclip/rtl/stream_output.sv",
    "build/codeclip/rtl/gummite_dde.sv"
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
      "tests/cases_codeclip"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=tests/cases_codeclip +period_ns=0.833 +code_clip",
      "+test=config +cases=tests/cases_codeclip +period_ns=0.833 +code_clip",
      "+test=surplus +cases=tests/cases_codeclip +period_ns=0.833 +code_clip",
      "+test=abort +cases=tests/cases_codeclip +period_ns=0.833 +code_clip",
      "+test=flat +cases=tests/cases_codeclip +period_ns=0.833 +code_clip",
      "+test=plateau0 +cases=tests/cases_codeclip +period_ns=0.833 +code_clip",
      "+test=geometry +cases=tests/cases_codeclip +period_ns=0.833 +code_clip",
      "+test=lines +cases=tests/cases_codeclip +period_ns=0.833 +code_clip",
      "+test=reset +reset_entry +cases=tests/cases_codeclip +period_ns=0.833 +code_clip",
      "+test=backpressure +seed=1 +cases=tests/cases_codeclip +period_ns=0.833 +code_clip",
      "+test=flatedge +cases=tests/cases_codeclip +period_ns=0.833 +code_clip",
      "+test=codes +cases=tests/cases_codeclip +period_ns=0.833 +code_clip"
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
    "config": "flow/codeclip_settings.tcl",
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
