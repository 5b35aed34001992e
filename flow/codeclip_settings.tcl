# ----------------------------------------------------------------------------
# codeclip_settings.tcl   Layout settings of the code-clip revision
# ----------------------------------------------------------------------------

source flow/fast_settings.tcl

# ----------------------------------------------------------------------------
# Memory clock taps
# ----------------------------------------------------------------------------

# Slew at SS, in the layout tool's extraction, above which a clock tree net
# that feeds memory clock buffers is split, and which no clock pin may pass
# after the split. The SDC holds clock paths to 80 ps, and sign-off's
# extraction read the pins of these nets up to 5.2% slower than the layout
# tool's, so the bound lies 8 ps under the limit.
set clock_split_slew 72.0
