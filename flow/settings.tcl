# ----------------------------------------------------------------------------
# settings.tcl   Layout settings by flow stage
# ----------------------------------------------------------------------------
# Lengths in um. Steps of 2.16 um fit rows (0.27), M4 tracks (0.048) and
# sites (0.054) at once, so macros snapped to them keep their pins on track.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization       0.54
set aspect_ratio      2.0
set core_margin       2.16
set site_name         asap7sc7p5t
set macro_step_x      0.432
set macro_step_y      2.16

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set macro_halo        2.16
set splat_channel     10.8
set splat_band        19.44
set splat_back_gap    4.32
set slice_channel     12.96
set slice_back_gap    4.32

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_order_file    flow/pin_order.txt
set south_pin_layer   M5
set west_pin_layer    M4

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set tap_cell          TAPCELL_ASAP7_75t_R
set tap_distance      25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width        0.018
set rail_pitch        0.54
set m5_width          0.12
set m5_pitch          5.4
set m5_macro_pitch    2.7
set m6_width          0.288
set m6_pitch          5.4
set m7_width          0.544
set m7_pitch          10.8
set m8_width          1.6
set m8_pitch          5.4
set m9_width          1.6
set m9_pitch          5.4
set mesh_spacing      1.0
set m6_m7_cut_pitch   0.078
set m8_m9_cut_pitch   0.114
set bump_pitch        21.6
set bump_row_pitch    43.2
set bump_pad          16.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density     0.62
set scan_chain_count  16

# ----------------------------------------------------------------------------
# Clock tree and timing repair (times in ps)
# ----------------------------------------------------------------------------

set clock_max_skew       30
set clock_max_slew       60
set clock_wire_layer     M5
set macro_clock_early    40
set macro_clock_buffer   BUFx16f_ASAP7_75t_R
set macro_clock_reach    {20 30 45}
set macro_clock_tolerance 10
set scan_enable_fanout   {24 8}
set scan_enable_buffer   {BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set hold_margin          5

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set signal_layers     M2-M7
set clock_min_layer   M4
set supply_layers     M8-M9
set pin_column_keepout 0.036

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

set fill_cells        {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
