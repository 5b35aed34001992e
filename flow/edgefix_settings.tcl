# ----------------------------------------------------------------------------
# edgefix_settings.tcl   Settings of the edge-fix revision stages
# ----------------------------------------------------------------------------

# Free sites kept on each side of a new cell of the functional change
set edgefix_padding      2

# The first repair sees no wiring on the new nets, and routing the new cells
# around the dense finisher cost the second repair's result 10 ps of setup
# at the slow corner. Both repairs aim that much over zero.
set eco_setup_margin     20

# The second repair sees no wiring on the nets that it makes itself either,
# and one of them came out of routing 2 ps over the 90 ps transition limit
# with the ECO revision's 10% margin. Both repairs aim 20% under the limit.
set eco_slew_margin      20
