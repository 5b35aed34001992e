# ----------------------------------------------------------------------------
# gummite_dde_fast.limits.toml   Sign-off limits of the 1.2 GHz speed grade
# ----------------------------------------------------------------------------

# The production targets of the block, with clk_core at 1.2 GHz. The port
# budgets stay in picoseconds: the neighbours' own delays do not shrink with
# this grade. Memory power for the drop is the specification's figure per
# macro at 1.0 GHz, scaled by the clock (2.0 and 1.2 mW times 1.2).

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
macro_mw.fakeram_256x128     = 2.4
macro_mw.fakeregfile_128x64  = 1.44

# ----------------------------------------------------------------------------
# Clocks, with the production hold uncertainty and transition limit
# ----------------------------------------------------------------------------

[timing]
max_slew_ns  = 0.090
max_delay_ns = 0.833            # reset input into its synchronizer

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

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
# Sustained workload at the grade's clock
# ----------------------------------------------------------------------------

# 338.53 frames/s at 1.0 GHz is 406.2 at 1.2 GHz with the bubble schedule
# unchanged; the floor holds the bench to the grade's clock period.
[[goal]]
figure = "bench_frame_rate_fps"
min    = 400.0

[[goal]]
figure = "bench_latency_cycles"
max    = 24

[[goal]]
figure = "power_mw"
max    = 50.0

# ----------------------------------------------------------------------------
# Outline of the released revisions
# ----------------------------------------------------------------------------

# 243.486 x 123.930 um: the slot of the released revisions in the chip
[[goal]]
figure = "die_area_um2"
min    = 30175.0
max    = 30175.5
