# ----------------------------------------------------------------------------
# codeclip_settings.tcl   Layout settings of the code-clip revision
# ----------------------------------------------------------------------------

source flow/fast_settings.tcl

# ----------------------------------------------------------------------------
# Metal-only change
# ----------------------------------------------------------------------------

# Layers of the guides of the nets that the change makes or cuts. The
# detailed router takes the layer above a guide too, so the guides end at
# M4 for wires up to M5, and the masks from M6 up stay those of the grade.
set codeclip_signal_layers M2-M4
set codeclip_closed_layers M5-M7
