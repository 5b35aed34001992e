# ----------------------------------------------------------------------------
# codeclip_settings.tcl   Layout settings of the code-clip revision
# ----------------------------------------------------------------------------

source flow/fast_settings.tcl

# ----------------------------------------------------------------------------
# Memory clock taps
# ----------------------------------------------------------------------------

# Slew at SS at a memory clock buffer's input above which its tree net is
# split, under the 90 ps data transition limit with room for sign-off's
# extraction
set clock_split_slew 85.0
