# ----------------------------------------------------------------------------
# timing_setup.tcl   Mission-mode constraints and wire parasitics
# ----------------------------------------------------------------------------

read_sdc $::env(FUNC_SDC)
source $::env(RC_TCL)

# Supply-only layers, given the extraction rules' resistance so that the
# drop analysis can run on the M8 and M9 mesh.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.5e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.5e-1

set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock ${clock_min_layer}-[lindex [split $signal_layers -] 1]
