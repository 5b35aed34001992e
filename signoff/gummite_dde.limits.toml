# ----------------------------------------------------------------------------
# gummite_dde.limits.toml   Sign-off limits of the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                  # ceiling at twice the planned 50,000 cells

# ----------------------------------------------------------------------------
# Power and routing
# ----------------------------------------------------------------------------

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128     = 2.0
macro_mw.fakeregfile_128x64  = 1.2

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[timing]
max_slew_ns  = 0.120
max_delay_ns = 1.0              # reset input into its synchronizer

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.005, 0.030]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.40]         # correction block abuts
output_ns = [0.0, 0.45]         # video mux one block away
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Sustained workload
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_frame_rate_fps"
min    = 240.0

[[goal]]
figure = "bench_latency_cycles"
max    = 24

# ----------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------------

# 243.486 x 123.930 um: 2:1 core at 54% starting utilization of the frozen RTL
[[goal]]
figure = "die_area_um2"
min    = 30175.0
max    = 30175.5
