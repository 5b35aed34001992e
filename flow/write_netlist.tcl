# ----------------------------------------------------------------------------
# write_netlist.tcl   Verilog netlist of a saved layout stage
# ----------------------------------------------------------------------------

source flow/load.tcl

# Taps and fill hold no logic, and the proof compares logic alone.
write_verilog -remove_cells [list $tap_cell {FILLER*} {DECAP*}] $::env(NETLIST_OUTPUT)
