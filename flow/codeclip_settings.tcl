# ----------------------------------------------------------------------------
# codeclip_settings.tcl   Layout settings of the code-clip revision
# ----------------------------------------------------------------------------

source flow/fast_settings.tcl

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# Routing layers of the nets that the change makes or cuts, which the
# global and detailed routers keep to, so that the masks from V5 up stay
# those of the grade. Pin access may leave the range only on M1.
set codeclip_net_layers M2-M5
