{
  "top": "gummite_dde",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/serial_divider.sv",
    "rtl/config_registers.sv",
    "rtl/stream_input.sv",
    "rtl/frame_control.sv",
    "rtl/coordinates.sv",
    "rtl/splat.sv",
    "rtl/accumulate.sv",
    "rtl/splat_bank.sv",
    "rtl/slice_bank.sv",
    "rtl/slice.sv",
    "rtl/enhance.sv",
    "rtl/pixel_path.sv",
    "rtl/grid_finisher.sv",
    "rtl/tone_builder.sv",
    "rtl/stream_output.sv",
    "rtl/gummite_dde.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "gummite_dde_tb",
    "files": ["tb/gummite_dde_tb_pkg.sv", "tb/gummite_dde_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=surplus",
      "+test=abort",
      "+test=flat",
      "+test=plateau0",
      "+test=geometry",
      "+test=lines",
      "+test=reset",
      "+test=backpressure +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gummite_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_frame_rate_fps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
